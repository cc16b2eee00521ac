.. =============================================================================
.. design_review.rst  --  design review findings and their coverage
.. =============================================================================

=========================
kerrera-ctr design review
=========================

1 Findings
==========

The design was reviewed against its requirements by reading, before any RTL
was written, and reviewed again after the first fixes. Each finding is a case
worked step by step through the design as it then stood. Rows R1 to R8 and m1
to m3 come from the first review, and rows S1 to S5 from the second, in which
nothing was run. The fixes are part of the Specification. The findings are
given in the following table.

+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                     |
+======+======================================+==========+========================================+================================+
| R1   | Updates of one entry three or four   | serious  | Forwarding covers distances 1 to 4     | bank pipeline model at         |
|      | cycles apart: the later read is      |          | from stage 4, stage 5 and a two-entry  | distances 1 to 4; spacing run, |
|      | sampled before, or on the same edge  |          | write history. The regfile model       | one entry hit at every spacing |
|      | as, the earlier write, and no        |          | returns X for a same-edge read         | from 1 to 6 cycles with sweep  |
|      | forwarding source holds the earlier  |          | (Specification, section 4.4).          | and control operations between |
|      | sum. A packet is lost, or a sweep    |          |                                        |                                |
|      | flush is spilled twice.              |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R2   | Two new-epoch updates one cycle      | serious  | Forwarded words carry their tag. Tag   | bank pipeline model with an    |
|      | apart on an old-tagged entry: the    |          | compare, flush and error action are    | advance between back-to-back   |
|      | second decodes the stale tag in      |          | taken in stage 4 on the newest word,   | updates; hot run with          |
|      | stage 3 and flushes again. A planted |          | and errors are counted only for words  | advances and single and double |
|      | double-bit error is also counted     |          | read from the macro.                   | errors planted by raw write    |
|      | twice.                               |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R3   | One hot entry keeps its bank busy    | serious  | While a sweep is pending the queue     | hot run, one hot entry         |
|      | every cycle. A sweep that only takes |          | head yields one cycle in four, so a    | per level at full rate across  |
|      | idle slots never ends, DONE is never |          | 128-row bank is swept within 512       | several advances, each         |
|      | sent, and every later advance is     |          | cycles (Specification, section 5.2).   | snapshot within the stall      |
|      | refused.                             |          |                                        | bound                          |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R4   | An old-stamped event still in the    | serious  | A bank's sweep starts only when skid   | message model; offsets         |
|      | skid or steering stage reaches a     |          | and steering hold no old-stamped       | run, an advance at every cycle |
|      | zero entry that the sweep has passed |          | event, and the sweep writes the new    | offset against events entering |
|      | without writing. It is added under   |          | tag into every old-tagged row, zero or | the skid buffers               |
|      | the old tag after DONE and reappears |          | not.                                   |                                |
|      | two epochs later.                    |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R5   | The core resets while it holds an    | serious  | The core reset state is synchronized   | resets run, core reset in each |
|      | acknowledge with data. The ring node |          | into the ring domain and pending       | cycle of a transfer and of its |
|      | takes the reset value as read data,  |          | requests are answered ERROR. The held  | response                       |
|      | or the request is replayed after the |          | data has no reset, and after the reset |                                |
|      | reset and a raw write or advance     |          | the core takes a request only after    |                                |
|      | runs twice.                          |          | seeing the request line low.           |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R6   | A 256-bit record cannot hold a       | serious  | The record has a 96-bit header and     | backpressure run, largest      |
|      | 256-bit counter with its header,     |          | 48-bit byte and 32-bit packet counts   | counts of a maximum-length     |
|      | which needs at least 270 bits.       |          | per direction, which cannot wrap       | epoch preloaded by raw write   |
|      |                                      |          | within the epoch bound. The top word   | and every record field decoded |
|      |                                      |          | is stored at those widths.             |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R7   | A ring clear of a VF that has        | serious  | A clear sends its value up as a        | message model; ring run,       |
|      | spilled 64 packets to the top and    |          | cleared spill into a per-level cleared | clears at every level in       |
|      | holds 36 in a slice leaves the VF    |          | total kept by parity and streamed as   | mid-traffic with the sums      |
|      | level short of the others, whichever |          | one record per level.                  | checked including the cleared  |
|      | location is cleared.                 |          |                                        | totals                         |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| R8   | The top's ready output has 359 ps    | serious  | The top's tree feeds each slice's      | top sign-off timing on the     |
|      | inside, but the slice's clock        |          | clock pin early by the slice's         | port budgets and the           |
|      | insertion (260 to 480 ps) plus 101   |          | insertion delay, and the slices'       | flat-timing script at every    |
|      | ps clock to output and 25 ps of wire |          | budgets follow from that offset        | corner, with the offset        |
|      | miss it by 28 to 250 ps. The same    |          | (Specification, section 8.3).          | recorded in the run records    |
|      | offset becomes hold need on 1,056    |          |                                        |                                |
|      | input bits.                          |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| m1   | The stage budget was given as 550    | minor    | Corrected (Specification, section      | placed slow-corner timing of   |
|      | ps. With RVT scan flops it is about  |          | 8.1).                                  | the first netlist              |
|      | 500 ps.                              |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| m2   | ``BANKS`` = 3 does not work with     | minor    | ``BANKS`` takes 2 or 4. An index at or | elaboration check on           |
|      | low-bit bank selection, and an       |          | above the entry count is refused,      | ``BANKS``; ring run with       |
|      | out-of-range index had no outcome.   |          | counted and logged.                    | events that set reserved bits, |
|      |                                      |          |                                        | refused count and log read     |
|      |                                      |          |                                        | over the ring                  |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| m3   | Hold buffers at about 3,400 macro    | minor    | Counted in the planned cells and in    | cell counts and utilization    |
|      | inputs were missing from the cell    |          | wider pin channels.                    | reported at each layout stage  |
|      | and area plan.                       |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| S1   | An old-stamped event delayed in its  | serious  | Events are combined only when their    | offsets run                    |
|      | skid buffer meets a new-stamped one  |          | stamps are equal, at every level       |                                |
|      | on the same tenant, and both are     |          | including port class (Specification,   |                                |
|      | combined into one update. Part of    |          | section 4.1).                          |                                |
|      | the counts lands in the wrong epoch, |          |                                        |                                |
|      | and the levels no longer add up.     |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| S2   | All events go to one flow group, so  | serious  | While a control access is pending the  | hot run with a ring read       |
|      | its bank's queue head is always      |          | queue head yields one cycle in four,   | of the hot bank                |
|      | valid. A ring access to that bank    |          | so the access issues within four       |                                |
|      | waits forever and holds the single   |          | cycles of reaching the bank            |                                |
|      | ring crossing, which blocks the next |          | (Specification, section 5.2).          |                                |
|      | advance.                             |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| S3   | Traffic rotating evenly over all     | serious  | The packet threshold depends on the    | workload run, with a directed  |
|      | tenants overflows every tenant in    |          | entry, T = 32 + index % 32, so the     | rotation over all tenants      |
|      | the same pass, 1,024 spills in 256   |          | overflows are spread over 32 passes    |                                |
|      | cycles against one spill per cycle   |          | (Specification, section 3.4).          |                                |
|      | at the top tenant tier. The inputs   |          |                                        |                                |
|      | stall and throughput falls to about  |          |                                        |                                |
|      | 1.92 events per cycle.               |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| S4   | A ring command arrives while another | serious  | Every request is answered DONE,        | ring run                       |
|      | is in the core. Its outcome is not   |          | REFUSED, ERROR or BUSY. One arriving   |                                |
|      | defined, and it could be lost or     |          | while another is pending is answered   |                                |
|      | overwrite the held request.          |          | BUSY in its own slot, and the held     |                                |
|      |                                      |          | request is unchanged (Interface,       |                                |
|      |                                      |          | section 8.2).                          |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| S5   | After a ring reset, a slice response | serious  | After a ring reset the top control     | resets run: sixteen CLEARs of  |
|      | still outstanding is returned as the |          | takes no new request until the         | a slice are ring-reset one or  |
|      | answer to the next read.             |          | outstanding slice response has arrived | two cycles after an advance of |
|      |                                      |          | and been discarded (Specification,     | a full epoch; with the guard   |
|      |                                      |          | section 7.3).                          | removed the run fails (the     |
|      |                                      |          |                                        | first access after a reset     |
|      |                                      |          |                                        | returns 0, not the ID) in four |
|      |                                      |          |                                        | of the sixteen rounds          |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+

2 Findings during design and verification
=========================================

Later work found the faults in the following table. Each was shown by a
bench run, a protocol model, a synthesis or layout run, a sign-off check or
the flat timing of the routed levels, on the design as it then stood, and each fix changed the design described in the Specification.

+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| ID   | Failing case                         | Severity | Fix                                    | Covered by                     |
+======+======================================+==========+========================================+================================+
| D1   | The bank reported room for two       | serious  | A bank reports room only while at most | slice bench, then the offsets  |
|      | pushes while up to two registered    |          | depth - 4 entries will be held, and an | and hot runs; the bank's       |
|      | pushes from steering were already on |          | assertion in the bank checks that the  | overflow assertion in every    |
|      | their way. During a sweep or control |          | queue never overflows (Specification,  | run                            |
|      | access the queue pops only three     |          | section 4.2).                          |                                |
|      | cycles in four, so it reached 9 or   |          |                                        |                                |
|      | 10 entries in an 8-deep queue and    |          |                                        |                                |
|      | updates were lost, and the VF and    |          |                                        |                                |
|      | tenant sums of the next epoch        |          |                                        |                                |
|      | failed.                              |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D2   | With the room fix, the plan's 8-deep | serious  | The bank queue is 12 deep              | workload run, FIGURE           |
|      | queue stalled the inputs about once  |          | (Specification, sections 4.2 and       | slice_events_per_cycle 2.0000  |
|      | in 500 cycles of uniform traffic     |          | 11.2).                                 |                                |
|      | (1.9991 to 1.9997 events per cycle), |          |                                        |                                |
|      | against the required two events per  |          |                                        |                                |
|      | cycle.                               |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D3   | The message model found that a flow  | serious  | A bank's sweep ends only when no old-  | message model, whose switch    |
|      | wide drain started when every narrow |          | parity spill is left in its spill      | for the fix shows the trace,   |
|      | flow bank had finished its sweep     |          | queue, and the wide tier takes a       | and check-d3, a checker on     |
|      | could read the old copy while the    |          | waiting spill before a drain read      | internal signals in the        |
|      | sweep's own flush spill was still on |          | (Specification, section 5.1, rule 4).  | flow_epoch run (old counts in  |
|      | its way to the wide tier. The FLOW   |          |                                        | every flow group). It passes,  |
|      | record then missed that count, which |          |                                        | and 48 flow sweeps wait for    |
|      | reappeared two epochs later.         |          |                                        | their own old spills after     |
|      |                                      |          |                                        | their last row. With both      |
|      |                                      |          |                                        | guards removed in a copy of    |
|      |                                      |          |                                        | the RTL it fails, with 48      |
|      |                                      |          |                                        | sweeps ended while old spills  |
|      |                                      |          |                                        | were queued and 720 drain      |
|      |                                      |          |                                        | reads issued ahead of a        |
|      |                                      |          |                                        | waiting spill, although the    |
|      |                                      |          |                                        | run still passes at the ports  |
|      |                                      |          |                                        | (run r17). With the bank's     |
|      |                                      |          |                                        | guard in place, an old flow    |
|      |                                      |          |                                        | spill can meet a draining wide |
|      |                                      |          |                                        | bank only after a RAW_WRITE    |
|      |                                      |          |                                        | gives a swept row the old tag  |
|      |                                      |          |                                        | again. check-d3-wide plants    |
|      |                                      |          |                                        | such rows in the late_flush    |
|      |                                      |          |                                        | run and passes with 32 late    |
|      |                                      |          |                                        | old spills and no drain read   |
|      |                                      |          |                                        | ahead of one. With the wide    |
|      |                                      |          |                                        | tier's guard alone removed it  |
|      |                                      |          |                                        | fails with 5 such reads,       |
|      |                                      |          |                                        | although the run still passes  |
|      |                                      |          |                                        | at the ports (run r23).        |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D4   | With two banks per level, each bank  | serious  | BANKS stays at 4 although 2 comes      | workload run on a copy with    |
|      | takes one update per cycle at two    |          | nearer the planned cell count          | BANKS = 2 (run r01)            |
|      | events per cycle, equal to its issue |          | (Specification, section 11).           |                                |
|      | rate, so bank collisions build       |          |                                        |                                |
|      | queues that never drain. The         |          |                                        |                                |
|      | workload run on that setting gave    |          |                                        |                                |
|      | 1.834 events per cycle.              |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D5   | The mutant check reads the RTL       | minor    | Each DATA word is written under its    | the mutant check's runs with   |
|      | through another front end, which     |          | own address compare with a constant    | no mutant on, at both levels   |
|      | turned a variable part-select write  |          | part-select.                           |                                |
|      | of the top control's DATA words into |          |                                        |                                |
|      | an out-of-range select, so only      |          |                                        |                                |
|      | DATA0 was written and four bench     |          |                                        |                                |
|      | runs failed there.                   |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D6   | Sign-off's crossing search on the    | serious  | The bypass passes the raw reset        | sign-off's crossings check on  |
|      | routed slice found the raw reset     |          | through one kit NOR2 of its own, which | the routed slice (passes, run  |
|      | reaching 1,660 flops in functional   |          | scan_mode closes, kept by synthesis    | r11)                           |
|      | mode: synthesis had merged each      |          | and the layout's repairs.              |                                |
|      | reset synchronizer's scan bypass     |          |                                        |                                |
|      | into the gates of the reset tree,    |          |                                        |                                |
|      | where scan_mode at 0 leaves no       |          |                                        |                                |
|      | constant to stop it.                 |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D7   | An event valid pin reached the skid  | serious  | The count of held events comes from    | the bench's eight runs,        |
|      | buffer's ready flop through a six-   |          | registers alone, and the pin only      | unchanged; the top's routed    |
|      | input adder, 227 ps of the slice's   |          | picks between two limits; the same     | timing (run r10)               |
|      | input path at the slow corner, which |          | function (Specification, section 4.1). |                                |
|      | the top's event budget could not     |          |                                        |                                |
|      | carry.                               |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D8   | Flat timing of the routed levels     | minor    | Fixed in layout. The two levels share  | flat timing of the routed      |
|      | found the reset release reaching the |          | the period: the slice's constraints    | levels: the far slice's        |
|      | far slice's synchronizer 96 ps after |          | give its paths from rst_n to its       | synchronizer at 495.6 ps,      |
|      | its one-period bound: the slices'    |          | synchronizers' clears a quarter of it  | +210.6 ps (run r15; run r14    |
|      | timing views do not carry the        |          | (172.4 ps; the slice takes 0.13 to     | failed on it by 12.2 ps)       |
|      | slices' own reset buffers (330 ps),  |          | 0.14 ns), and the top's layout         |                                |
|      | and the top's reset buffers take 472 |          | constraints bound rst_n to each        |                                |
|      | ps.                                  |          | slice's rst_n pin by the other three   |                                |
|      |                                      |          | quarters (517.2 ps), with the view's   |                                |
|      |                                      |          | check at that pin left out in layout.  |                                |
|      |                                      |          | That bound is not an input of          |                                |
|      |                                      |          | synthesis, which wrote a slower top    |                                |
|      |                                      |          | netlist with it (run r13); run r14's   |                                |
|      |                                      |          | top took 0.604 ns and missed by 12.2   |                                |
|      |                                      |          | ps, trial r15 x1's 0.401 ns.           |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D9   | Sign-off's coverage build of the     | minor    | The masks and positions are localparam | sign-off's coverage check at   |
|      | bench could not be compiled: the     |          | tables filled by the same functions. A | both levels (run r12)          |
|      | SEC-DED encoder and decoder called   |          | SAT proof of all inputs gives both     |                                |
|      | their mask and position functions    |          | modules equal to the earlier ones, and |                                |
|      | inside always_comb, so every copy    |          | synthesis writes the same netlists     |                                |
|      | carried fully unrolled loops with a  |          | (run r12).                             |                                |
|      | line counter each, and one compile   |          |                                        |                                |
|      | unit of 634 MB grew past 40 GB.      |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+
| D10  | Byte-only events of 16,383 bytes     | serious  | Fixed. The byte limit is staggered by  | byte_burst run: fails on the   |
|      | rotating over N entries fill every   |          | index, B = (T + 1) x 65,536 - 1        | old rule (run r19), passes on  |
|      | entry's byte sum in step, so all of  |          | (Specification, section 3.4), so that  | the new one with 2.0000 events |
|      | them spill in one pass. The byte     |          | entries gaining the same bytes per     | per cycle and no stalled       |
|      | limit has no stagger, unlike the     |          | pass spill about 4 passes apart.       | cycle, in the run lists (run   |
|      | packet threshold, and every even     |          | Interface 4.1 states that entries      | r20); byte_limit run, every    |
|      | tenant's spill goes to top tenant    |          | brought to their limits in one pass    | level at B and one byte past   |
|      | bank 0, which takes one every second |          | can still stall the streams while      | it (run r20)                   |
|      | cycle. With N = 64 a slice took      |          | their spills drain.                    |                                |
|      | 1.2266 events per cycle over the     |          |                                        |                                |
|      | burst passes, 297 stalled cycles on  |          |                                        |                                |
|      | one stream, with no bank collision   |          |                                        |                                |
|      | and no epoch change, against the     |          |                                        |                                |
|      | Interface, section 4.1. No count is  |          |                                        |                                |
|      | lost.                                |          |                                        |                                |
+------+--------------------------------------+----------+----------------------------------------+--------------------------------+

# =============================================================================
# bench.mk  --  testbench runs on the RTL
# =============================================================================

BENCH_DIR   ?= $(BUILD)/bench
BENCH_TOP   := kerrera_ctr_tb
BENCH_CLOCK := +period_ns=0.6896
# Models of the kit cells that the RTL's wrappers instantiate: the clock
# gate and the reset synchronizers' bypass gate
KIT_MODELS   ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# -----------------------------------------------------------------------------
# Sources and runs
# -----------------------------------------------------------------------------
BENCH_RTL   := rtl/ctr_pkg.sv $(filter-out rtl/ctr_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(sort $(wildcard rtl/models/*.v))
BENCH_FILES := model/ctr_ref_model.sv tb/ctr_ring_master.sv tb/ctr_stream_sink.sv tb/kerrera_ctr_tb.sv

# The designs' sign-off run list, in its order, then the runs that only
# make bench takes
LIST_RUNS   := workload:1 spacing:2 hot:3 offsets:4 backpressure:5 ring:6 resets:7 crossing:8 \
               byte_limit:13 byte_burst:11 stall_every_entry:12 stall_net:10
EXTRA_RUNS  := stall:9
BENCH_RUNS  := $(LIST_RUNS) $(EXTRA_RUNS)

run_test = $(word 1,$(subst :, ,$(1)))
run_seed = $(word 2,$(subst :, ,$(1)))

.PHONY: bench bench-build bench-sim

# -----------------------------------------------------------------------------
# Verilator, as sign-off builds and runs it
# -----------------------------------------------------------------------------
$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES) tb/kerrera_ctr_runs.svh FORCE
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' --timescale 1ns/1ps +incdir+tb $(BENCH_RTL) $(KIT_MODELS) $(BENCH_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(BENCH_DIR)/obj/bench: $(BENCH_DIR)/files.f $(BENCH_RTL) $(BENCH_FILES) tb/kerrera_ctr_runs.svh
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_DIR)/obj -o bench -j $(THREADS) -Itb \
	  $(BENCH_RTL) $(KIT_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/obj/bench

bench: $(BENCH_DIR)/obj/bench
	@status=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed +test=$$test +seed=$$seed $(BENCH_CLOCK) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- \|^FIGURE ' $$log | grep -v '^ *$$' | tail -1); \
	  printf '%-18s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/                   /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  if grep -q 'BENCH FAIL\|%Error' $$log; then status=1; fi; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------
# The RTL files carry no time unit, so the file list sets 1ns/1ps for them;
# the core period cannot be represented at a coarser precision.
bench-sim: $(BENCH_DIR)/files.f
	@status=0; for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/sim_$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $$seed \
	    +test=$$test +seed=$$seed $(BENCH_CLOCK) > $$log 2>&1 || status=1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^ *$$' $$log | grep 'BENCH PASS\|BENCH FAIL' | tail -1); \
	  printf '%-18s %6.1f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Byte burst at both event sizes
# -----------------------------------------------------------------------------
# byte_burst is in BENCH_RUNS with 16,383 B events. This target runs it at
# that size and with 200 B events, at which no rotating entry spills.
BURST_SEED  := 11
BURST_SIZES := 16383 200

.PHONY: bench-burst
bench-burst: $(BENCH_DIR)/obj/bench
	@status=0; for bytes in $(BURST_SIZES); do \
	  log=$(BENCH_DIR)/byte_burst_$$bytes.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench +verilator+rand+reset+2 +verilator+seed+$(BURST_SEED) +test=byte_burst \
	    +seed=$(BURST_SEED) +burst_bytes=$$bytes $(BENCH_CLOCK) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep 'BENCH PASS\|BENCH FAIL' $$log | tail -1); \
	  if [ -z "$$verdict" ]; then verdict="BENCH FAIL $$(grep -m1 'Assertion failed' $$log | sed 's/.*tb\.fail: //')"; fi; \
	  printf '%-16s %6.1f s  %s\n' byte_burst_$$bytes $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep '^FIGURE ' $$log | sed 's/^/               /'; \
	  case "$$verdict" in "BENCH PASS") ;; *) status=1 ;; esac; \
	  if grep -q 'BENCH FAIL\|%Error' $$log; then status=1; fi; \
	done; exit $$status

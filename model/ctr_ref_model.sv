// =============================================================================
// ctr_ref_model.sv  --  transaction-level counter and snapshot model
// =============================================================================

package ctr_ref_model;

  import ctr_pkg::*;

  // ---------------------------------------------------------------------------
  // Counts and record keys
  // ---------------------------------------------------------------------------
  typedef struct {
    longint ing_bytes;
    longint ing_packets;
    longint egr_bytes;
    longint egr_packets;
  } counts_t;

  typedef struct {
    int     slice;
    bit     egress;
    bit     refused;
    longint cycle;
    int     flow;
    int     vf;
    int     tenant;
    int     port_class;
    longint bytes;
    longint packet;
  } event_t;

  localparam longint FLOW_BYTES_MAX = (64'd1 << CB_BYTES_W) - 1;
  localparam longint FLOW_PKTS_MAX  = (64'd1 << CB_PKTS_W) - 1;
  localparam longint TOP_BYTES_MAX  = (64'd1 << TW_BYTES_W) - 1;
  localparam longint TOP_PKTS_MAX   = (64'd1 << TW_PKTS_W) - 1;

  function automatic counts_t zero_counts();
    counts_t c;
    c.ing_bytes   = 0;
    c.ing_packets = 0;
    c.egr_bytes   = 0;
    c.egr_packets = 0;
    return c;
  endfunction

  function automatic counts_t add_counts(counts_t a, counts_t b);
    counts_t c;
    c.ing_bytes   = a.ing_bytes + b.ing_bytes;
    c.ing_packets = a.ing_packets + b.ing_packets;
    c.egr_bytes   = a.egr_bytes + b.egr_bytes;
    c.egr_packets = a.egr_packets + b.egr_packets;
    return c;
  endfunction

  function automatic counts_t sub_counts(counts_t a, counts_t b);
    counts_t c;
    c.ing_bytes   = a.ing_bytes - b.ing_bytes;
    c.ing_packets = a.ing_packets - b.ing_packets;
    c.egr_bytes   = a.egr_bytes - b.egr_bytes;
    c.egr_packets = a.egr_packets - b.egr_packets;
    return c;
  endfunction

  function automatic bit same_counts(counts_t a, counts_t b);
    return a.ing_bytes == b.ing_bytes && a.ing_packets == b.ing_packets &&
           a.egr_bytes == b.egr_bytes && a.egr_packets == b.egr_packets;
  endfunction

  function automatic bit is_zero(counts_t a);
    return same_counts(a, zero_counts());
  endfunction

  function automatic string counts_text(counts_t c);
    return $sformatf("ing %0d B %0d p, egr %0d B %0d p",
                     c.ing_bytes, c.ing_packets, c.egr_bytes, c.egr_packets);
  endfunction

  function automatic counts_t event_counts(event_t e);
    counts_t c = zero_counts();
    if (e.egress) begin
      c.egr_bytes   = e.bytes;
      c.egr_packets = e.packet;
    end else begin
      c.ing_bytes   = e.bytes;
      c.ing_packets = e.packet;
    end
    return c;
  endfunction

  // Record key: kind, port and index of one stream record
  function automatic int record_key(int kind, int port, int index);
    return (kind << 16) | (port << 12) | index;
  endfunction

  function automatic int key_kind(int key);
    return key >> 16;
  endfunction

  function automatic int key_port(int key);
    return (key >> 12) & 15;
  endfunction

  function automatic int key_index(int key);
    return key & 12'hfff;
  endfunction

  function automatic string key_text(int key);
    string names[16];
    names[REC_FLOW]    = "FLOW";
    names[REC_VF]      = "VF";
    names[REC_TENANT]  = "TENANT";
    names[REC_PC]      = "PORT_CLASS";
    names[REC_CLEARED] = "CLEARED";
    names[REC_TRAILER] = "TRAILER";
    return $sformatf("%s port %0d index %0d", names[key_kind(key)], key_port(key), key_index(key));
  endfunction

  // Stream record key of a level entry
  function automatic int level_key(int level, int slice, int index);
    case (level)
      LVL_FLOW:   return record_key(REC_FLOW, slice, index);
      LVL_VF:     return record_key(REC_VF, 0, index);
      LVL_TENANT: return record_key(REC_TENANT, 0, index);
      default:    return record_key(REC_PC, slice, index);
    endcase
  endfunction

  // Every record key of one snapshot, trailer excluded
  function automatic void snapshot_keys(ref int keys[$]);
    keys.delete();
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < FLOW_ENTRIES; i++)
        keys.push_back(record_key(REC_FLOW, s, i));
    for (int i = 0; i < VF_ENTRIES; i++)
      keys.push_back(record_key(REC_VF, 0, i));
    for (int i = 0; i < TENANT_ENTRIES; i++)
      keys.push_back(record_key(REC_TENANT, 0, i));
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < PC_ENTRIES; i++)
        keys.push_back(record_key(REC_PC, s, i));
    for (int l = 0; l < 4; l++)
      keys.push_back(record_key(REC_CLEARED, 0, l));
  endfunction

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------
  function automatic event_t decode_event(int slice, bit egress, logic [63:0] data, longint cycle);
    event_t e;
    e.slice      = slice;
    e.egress     = egress;
    e.cycle      = cycle;
    e.flow       = int'(data[EV_FLOW_LSB +: EV_FLOW_W]);
    e.vf         = int'(data[EV_VF_LSB +: EV_VF_W]);
    e.tenant     = int'(data[EV_TENANT_LSB +: EV_TENANT_W]);
    e.port_class = int'(data[EV_PC_LSB +: EV_PC_W]);
    e.bytes      = longint'(data[EV_BYTES_LSB +: EV_BYTES_W]);
    e.packet     = longint'(data[EV_PKT_BIT]);
    e.refused    = data[EV_RSVD_LSB +: EV_RSVD_W] != 0 || e.flow >= FLOW_ENTRIES ||
                   e.vf >= VF_ENTRIES || e.tenant >= TENANT_ENTRIES;
    return e;
  endfunction

  function automatic int event_index(event_t e, int level);
    case (level)
      LVL_FLOW:   return e.flow;
      LVL_VF:     return e.vf;
      LVL_TENANT: return e.tenant;
      default:    return e.port_class;
    endcase
  endfunction

  function automatic int level_entries(int level);
    case (level)
      LVL_FLOW:   return FLOW_ENTRIES;
      LVL_VF:     return VF_ENTRIES;
      LVL_TENANT: return TENANT_ENTRIES;
      default:    return PC_ENTRIES;
    endcase
  endfunction

  // Packet threshold and byte limit of a narrow entry
  function automatic longint threshold(int index);
    return 32 + (index % 32);
  endfunction

  function automatic longint byte_limit(int index);
    return (threshold(index) + 1) * 65536 - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // SEC-DED code of the narrow word
  // ---------------------------------------------------------------------------
  // The code is a static method, so that the simulator builds it once. A
  // package function is copied into every caller with its loops unrolled.
  class secded;
    static function logic [6:0] check_bits(logic [56:0] data);
      logic [5:0] hamming = '0;
      int position = 1;
      logic overall;
      for (int d = 0; d < 57; d++) begin
        position++;
        while ((position & (position - 1)) == 0)
          position++;
        for (int k = 0; k < 6; k++)
          if (position[k])
            hamming[k] ^= data[d];
      end
      overall = ^data ^ ^hamming;
      return {overall, hamming};
    endfunction
  endclass

  function automatic logic [63:0] encode_narrow(counts_t c, bit tag);
    logic [56:0] data;
    data[NW_ING_BYTES +: NW_BYTES_W] = c.ing_bytes[NW_BYTES_W-1:0];
    data[NW_ING_PKTS +: NW_PKTS_W]   = c.ing_packets[NW_PKTS_W-1:0];
    data[NW_EGR_BYTES +: NW_BYTES_W] = c.egr_bytes[NW_BYTES_W-1:0];
    data[NW_EGR_PKTS +: NW_PKTS_W]   = c.egr_packets[NW_PKTS_W-1:0];
    data[NW_TAG_BIT]                 = tag;
    return {secded::check_bits(data), data};
  endfunction

  function automatic counts_t narrow_counts(logic [63:0] word);
    counts_t c;
    c.ing_bytes   = longint'(word[NW_ING_BYTES +: NW_BYTES_W]);
    c.ing_packets = longint'(word[NW_ING_PKTS +: NW_PKTS_W]);
    c.egr_bytes   = longint'(word[NW_EGR_BYTES +: NW_BYTES_W]);
    c.egr_packets = longint'(word[NW_EGR_PKTS +: NW_PKTS_W]);
    return c;
  endfunction

  function automatic logic [127:0] count_block(counts_t c);
    logic [127:0] block;
    block[CB_ING_BYTES +: CB_BYTES_W] = c.ing_bytes[CB_BYTES_W-1:0];
    block[CB_ING_PKTS +: CB_PKTS_W]   = c.ing_packets[CB_PKTS_W-1:0];
    block[CB_EGR_BYTES +: CB_BYTES_W] = c.egr_bytes[CB_BYTES_W-1:0];
    block[CB_EGR_PKTS +: CB_PKTS_W]   = c.egr_packets[CB_PKTS_W-1:0];
    return block;
  endfunction

  function automatic counts_t block_counts(logic [127:0] block);
    counts_t c;
    c.ing_bytes   = longint'(block[CB_ING_BYTES +: CB_BYTES_W]);
    c.ing_packets = longint'(block[CB_ING_PKTS +: CB_PKTS_W]);
    c.egr_bytes   = longint'(block[CB_EGR_BYTES +: CB_BYTES_W]);
    c.egr_packets = longint'(block[CB_EGR_PKTS +: CB_PKTS_W]);
    return c;
  endfunction

  function automatic logic [255:0] top_word(counts_t c);
    logic [255:0] word = '0;
    word[TW_ING_BYTES +: TW_BYTES_W] = c.ing_bytes[TW_BYTES_W-1:0];
    word[TW_ING_PKTS +: TW_PKTS_W]   = c.ing_packets[TW_PKTS_W-1:0];
    word[TW_EGR_BYTES +: TW_BYTES_W] = c.egr_bytes[TW_BYTES_W-1:0];
    word[TW_EGR_PKTS +: TW_PKTS_W]   = c.egr_packets[TW_PKTS_W-1:0];
    return word;
  endfunction

  function automatic counts_t top_counts(logic [255:0] word);
    counts_t c;
    c.ing_bytes   = longint'(word[TW_ING_BYTES +: TW_BYTES_W]);
    c.ing_packets = longint'(word[TW_ING_PKTS +: TW_PKTS_W]);
    c.egr_bytes   = longint'(word[TW_EGR_BYTES +: TW_BYTES_W]);
    c.egr_packets = longint'(word[TW_EGR_PKTS +: TW_PKTS_W]);
    return c;
  endfunction

  // Saturation of a wide field. A slice wide word has no spare bit, so its
  // flag means that some field is all ones.
  function automatic counts_t saturate(counts_t c, bit flow_tier, output bit saturated);
    longint bytes_max   = flow_tier ? FLOW_BYTES_MAX : TOP_BYTES_MAX;
    longint packets_max = flow_tier ? FLOW_PKTS_MAX : TOP_PKTS_MAX;
    longint reach_bytes   = flow_tier ? bytes_max : bytes_max + 1;
    longint reach_packets = flow_tier ? packets_max : packets_max + 1;
    saturated = c.ing_bytes >= reach_bytes || c.egr_bytes >= reach_bytes ||
                c.ing_packets >= reach_packets || c.egr_packets >= reach_packets;
    if (c.ing_bytes > bytes_max)     c.ing_bytes = bytes_max;
    if (c.egr_bytes > bytes_max)     c.egr_bytes = bytes_max;
    if (c.ing_packets > packets_max) c.ing_packets = packets_max;
    if (c.egr_packets > packets_max) c.egr_packets = packets_max;
    return c;
  endfunction

  // ---------------------------------------------------------------------------
  // One epoch's expected totals
  // ---------------------------------------------------------------------------
  class epoch_totals;
    int unsigned number;
    counts_t     entry[int];
    counts_t     cleared[4];
    counts_t     charged;
    counts_t     planted[4];
    bit          saturating[int];
    event_t      events[$];

    function new(int unsigned epoch_number);
      number  = epoch_number;
      charged = zero_counts();
      for (int l = 0; l < 4; l++) begin
        cleared[l] = zero_counts();
        planted[l] = zero_counts();
      end
    endfunction

    function counts_t value(int key);
      return entry.exists(key) ? entry[key] : zero_counts();
    endfunction

    function void add(int key, counts_t c);
      entry[key] = add_counts(value(key), c);
    endfunction

    function void charge(event_t e);
      counts_t c = event_counts(e);
      for (int l = 0; l < 4; l++)
        add(level_key(l, e.slice, event_index(e, l)), c);
      charged = add_counts(charged, c);
      events.push_back(e);
    endfunction

    // Expected record of a key, with the wide tier's saturation
    function counts_t record(int key, output bit saturated);
      int kind = key_kind(key);
      saturated = 0;
      if (kind == REC_CLEARED)
        return cleared[key_index(key)];
      if (saturating.exists(key))
        return saturate(value(key), kind == REC_FLOW, saturated);
      return value(key);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Narrow entry state
  // ---------------------------------------------------------------------------
  // The model applies updates in acceptance order. An ingress and an egress
  // update of one entry that leave the skid buffers together are combined,
  // which can move the overflow point, so such an entry is marked inexact and
  // only its totals are checked.
  typedef struct {
    counts_t      value;
    int unsigned  epoch;
    bit           exact;
    longint       last_cycle[2];
  } narrow_t;

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------
  class reference_model;
    epoch_totals current;
    epoch_totals closed;
    event_t      window[$];
    bit          advancing;
    narrow_t     narrow[int];

    int unsigned refused_events[SLICES];
    logic [63:0] last_refused[SLICES];
    int unsigned accepted_events[SLICES];
    int unsigned single_errors[SLICES];
    int unsigned double_errors[SLICES];

    int combine_distance = 3;

    function new();
      reset(0);
    endfunction

    // Core reset: every counter, epoch and status count restarts
    function void reset(int unsigned epoch_number);
      current   = new(epoch_number);
      closed    = null;
      advancing = 0;
      window.delete();
      narrow.delete();
      for (int s = 0; s < SLICES; s++) begin
        refused_events[s]  = 0;
        last_refused[s]    = '0;
        accepted_events[s] = 0;
        single_errors[s]   = 0;
        double_errors[s]   = 0;
      end
    endfunction

    function int narrow_key(int slice, int level, int index);
      return (slice << 16) | (level << 12) | index;
    endfunction

    function narrow_t narrow_state(int slice, int level, int index);
      narrow_t n;
      int key = narrow_key(slice, level, index);
      if (narrow.exists(key) && narrow[key].epoch == current.number)
        return narrow[key];
      n.value         = zero_counts();
      n.epoch         = current.number;
      n.exact         = !advancing;
      n.last_cycle[0] = -100;
      n.last_cycle[1] = -100;
      return n;
    endfunction

    // Narrow update with the overflow rule
    function void narrow_update(event_t e, int level);
      int      index = event_index(e, level);
      int      key   = narrow_key(e.slice, level, index);
      narrow_t n     = narrow_state(e.slice, level, index);
      counts_t sum   = add_counts(n.value, event_counts(e));
      if (e.cycle - n.last_cycle[!e.egress] <= combine_distance)
        n.exact = 0;
      n.last_cycle[e.egress] = e.cycle;
      if (sum.ing_bytes > byte_limit(index) || sum.egr_bytes > byte_limit(index) ||
          sum.ing_packets > threshold(index) || sum.egr_packets > threshold(index)) begin
        n.value = zero_counts();
      end else begin
        n.value = sum;
      end
      narrow[key] = n;
    endfunction

    // One event taken by a slice
    function void charge(event_t e, logic [63:0] data);
      if (e.refused) begin
        refused_events[e.slice]++;
        last_refused[e.slice] = data;
        return;
      end
      accepted_events[e.slice]++;
      if (advancing) begin
        window.push_back(e);
        for (int l = 0; l < 4; l++)
          mark_inexact(e.slice, l, event_index(e, l));
        return;
      end
      current.charge(e);
      for (int l = 0; l < 4; l++)
        narrow_update(e, l);
    endfunction

    function void mark_inexact(int slice, int level, int index);
      narrow_t n = narrow_state(slice, level, index);
      n.exact = 0;
      narrow[narrow_key(slice, level, index)] = n;
    endfunction

    // Expected narrow value, when the model can know it
    function bit narrow_expected(int slice, int level, int index, output counts_t value);
      narrow_t n = narrow_state(slice, level, index);
      value = n.value;
      return n.exact;
    endfunction

    // -------------------------------------------------------------------------
    // Epoch advance
    // -------------------------------------------------------------------------
    // Events accepted while an advance is in flight may fall on either side
    // of it, so they are held until the snapshot shows the cut. While the
    // last snapshot is still open the advance must be refused, and events
    // stay in the current epoch.
    function void begin_advance();
      advancing = closed == null;
    endfunction

    function void end_advance(bit done, int unsigned new_number);
      event_t held[$];
      if (!advancing)
        return;
      held = window;
      advancing = 0;
      window.delete();
      if (!done) begin
        foreach (held[i])
          current.charge(held[i]);
        return;
      end
      closed  = current;
      current = new(new_number);
      narrow.delete();
      window  = held;
      foreach (held[i])
        for (int l = 0; l < 4; l++)
          mark_inexact(held[i].slice, l, event_index(held[i], l));
    endfunction

    // Events whose epoch is still open, for the snapshot check
    function void held_events(ref event_t events[$]);
      events = window;
    endfunction

    // Charge the held events once the cut of each slice is known
    function void settle(longint cut[SLICES]);
      foreach (window[i]) begin
        if (window[i].cycle < cut[window[i].slice])
          closed.charge(window[i]);
        else
          current.charge(window[i]);
      end
      window.delete();
    endfunction

    function void retire_closed();
      closed = null;
    endfunction

    function void set_epoch_number(int unsigned number);
      current.number = number;
      foreach (narrow[k])
        narrow[k].epoch = number;
    endfunction

    // -------------------------------------------------------------------------
    // Ring control effects
    // -------------------------------------------------------------------------
    // A clear moves a location's value from its entry to its level's cleared
    // total of the current epoch.
    function void clear(int level, int slice, int index, counts_t value, bit narrow_location);
      int key = level_key(level, slice, index);
      current.entry[key]    = sub_counts(current.value(key), value);
      current.cleared[level] = add_counts(current.cleared[level], value);
      if (narrow_location) begin
        narrow_t n = narrow_state(slice, level, index);
        n.value = zero_counts();
        narrow[narrow_key(slice, level, index)] = n;
      end
    endfunction

    // A raw write into an entry that held zero adds its counts to that level
    // alone.
    function void plant(int level, int slice, int index, counts_t value, bit narrow_location);
      int key = level_key(level, slice, index);
      current.add(key, value);
      current.planted[level] = add_counts(current.planted[level], value);
      if (narrow_location) begin
        narrow_t n = narrow_state(slice, level, index);
        n.value = value;
        narrow[narrow_key(slice, level, index)] = n;
      end
    endfunction

    // A swept entry raw-written with the old tag is flushed by its next
    // update as an old spill, so its counts belong to the closed epoch.
    function void plant_closed(int level, int slice, int index, counts_t value);
      closed.add(level_key(level, slice, index), value);
      closed.planted[level] = add_counts(closed.planted[level], value);
    endfunction

    // A narrow word taken as zero after a double-bit error loses the value
    // that it held from its level.
    function void lose(int level, int slice, int index, counts_t value);
      int key = level_key(level, slice, index);
      narrow_t n = narrow_state(slice, level, index);
      current.entry[key]     = sub_counts(current.value(key), value);
      current.planted[level] = sub_counts(current.planted[level], value);
      n.value = zero_counts();
      narrow[narrow_key(slice, level, index)] = n;
    endfunction

    function void expect_saturation(int level, int slice, int index);
      current.saturating[level_key(level, slice, index)] = 1;
    endfunction
  endclass

endpackage

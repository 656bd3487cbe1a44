`timescale 1ns / 1ps

package ha_ring_pkg;
  import ha_bench_pkg::*;

  // a request as its requester sees it
  class stim_txn;
    int kind;
    int requester;
    int tag;
    logic [39:0] line;
    int lane;
    int arrive_at = -1;
    bit exact;
    int inserted = -1;
    int ordered = -1;
    bit lost;
    int answers[STOPS];
    int owner_stop = -1;
    bit writer_owns;
    int mem_stop;
    int r_cycles[2];
    logic [7:0] home_tag;
    int reply_kind = -1;
    int reply_count;
    logic [255:0] reply_data[2];
    bit replied;
    int replied_cycle = -1;
    logic [31:0] cfg_result;
    bit workload;
    // a writer that keeps its beats until the test lets them go
    bit hold_beats;
    // deliberate protocol faults
    int bad_code_stop = -1;
    int second_owner = -1;
    bit [STOPS-1:0] reached;
    int snoops_gone;
    int snoop_cycle = -1;
  endclass

  class obligation;
    int stop;
    stim_txn txn;
  endclass

  // the line as the caches see it, in ordering order
  class line_state;
    int owner = -1;
    bit [STOPS-1:0] sharers;
    bit [STOPS-1:0] has_data;
    bit [STOPS-1:0] pending;
    logic [511:0] value[STOPS];
    obligation owed[$];
    int last_use = -100000;
  endclass

  class out_req;
    req_slot_t slot;
    stim_txn txn;
  endclass

  class out_beat;
    data_header_t header;
    logic [255:0] data;
    int ready;
  endclass

  typedef struct {
    logic [39:0] line;
    int stop;
  } pool_item_t;

  // queues in arrays are kept in holders: indexed push_back into a class's queue array is lost
  class stop_queue;
    out_req reqs[$];
    out_beat beats[$];
  endclass

  class pool_list;
    pool_item_t items[$];

    function void add(logic [39:0] line, int stop);
      pool_item_t item;
      item.line = line;
      item.stop = stop;
      items.push_back(item);
    endfunction
  endclass

  // ready cycle of a beat that its writer holds
  localparam int HELD = 1 << 30;

  class ring_model;
    int home;
    slot_t ring[2][ROTATION];
    stim_txn plan[2][ROTATION];
    stop_queue queues[STOPS];
    line_state lines[logic [39:0]];
    logic [511:0] memory[logic [39:0]];
    logic [39:0] mem_tag_line[int];
    stim_txn by_tag[int];
    int next_tag[STOPS];
    int mem_stop;
    int r_cycles[2];
    int mem_latency = 54;
    logic [23:0] trains[2][int];
    int write_percent = 50;

    // extra cycles before each beat of an owner or of memory is ready
    int owner_delay[2] = '{0, 0};
    int mem_delay[2] = '{0, 0};
    int writer_delay = 0;
    int mem_writes_matched;

    // every non-rsv slot of both lanes carries a request for the home
    bit flood_on;
    int flood_count;
    int flood_banks = 4'b1111;

    // traffic for other stops, per thousand slots
    int foreign_req_rate;
    int foreign_beat_rate;
    int foreign_rsp_rate;
    int foreign_sent;
    int foreign_from = 0;
    int foreign_until = 1 << 30;

    // other homes that claim response slots, up to a limit each, while claims_on is set
    bit [STOPS-1:0] claim_homes;
    bit claims_on;
    int foreign_claim_limit = 4;
    int claims_held[2][STOPS];
    int foreign_claims_seen;

    // passing traffic of another home in every request slot that reaches the home empty
    int block_from[2] = '{0, 0};
    int block_until[2] = '{0, 0};

    // a passing beat of another stop in every fifth data slot that reaches the home empty
    int pass_from[2] = '{0, 0};
    int pass_until[2] = '{0, 0};

    // a passing beat of another stop in every data slot that reaches the home empty
    int full_from[2] = '{0, 0};
    int full_until[2] = '{0, 0};

    // traffic of other stops that a test places in the slot reaching the home's input in a cycle;
    // no stop fills that slot's request or data part on its way there
    slot_t placed[2][int];
    logic [23:0] placed_rsp[2][int];

    // sustained workload
    bit workload_on;
    int workload_count;
    int lane_count[2];
    int workload_missed;
    int workload_dropped;
    int workload_banks = 4'b1111;
    bit workload_both_lanes;
    bit workload_random_banks;
    pool_list up_pool[4][2];
    pool_list wb_pool[4][2];
    pool_list owned_pool[4];
    logic [37:0] fresh_line;

    // Cycle in which the home can order the request of each slot open to the workload, and of
    // each planned request put on the ring. That is one cycle after the slot reaches the home's
    // input, the cycle in which the bench counts a request taken there as ordered.
    int planned_cycles[$];
    int inserted_cycles[$];

    // slots for which at least one bank had no line
    int missed_cycles[$];

    // random traffic on a few lines
    int stress_rate;
    logic [39:0] stress_lines[$];

    logic [39:0] trace_line = '1;
    int beats_queued;
    int requests_inserted;

    function new(int home_stop);
      slot_t empty;
      home = home_stop;
      empty = '0;
      foreach (ring[lane, id]) begin
        ring[lane][id] = empty;
        plan[lane][id] = null;
      end
      mem_stop = 0;
      r_cycles[CW] = 48;
      r_cycles[CCW] = 52;
      fresh_line = 38'h1000;
      foreach (queues[stop])
        queues[stop] = new();
      for (int bank = 0; bank < 4; bank++) begin
        owned_pool[bank] = new();
        for (int lane = 0; lane < 2; lane++) begin
          up_pool[bank][lane] = new();
          wb_pool[bank][lane] = new();
        end
      end
    endfunction

    function bit rsv_of(int lane, int id);
      return (lane == CW) ? (id % 8 == 0) : (id % 8 == 1);
    endfunction

    function void clear_pending(stim_txn txn);
      line_state state;
      state = line_of(txn.line);
      state.pending[txn.requester] = 0;
    endfunction

    function line_state line_of(logic [39:0] line);
      line_state state;
      if (!lines.exists(line)) begin
        state = new();
        lines[line] = state;
      end
      return lines[line];
    endfunction

    // Written as ?:, this choice gave zeros for every unwritten line under Verilator 5.046, the
    // same value as an SRAM's unwritten rows in RTL simulation, so it stays an if.
    function logic [511:0] memory_line(logic [39:0] line);
      if (memory.exists(line))
        return memory[line];
      return initial_line(line);
    endfunction

    function int alloc_tag(int stop);
      for (int tries = 0; tries < 256; tries++) begin
        int tag;
        tag = next_tag[stop];
        next_tag[stop] = (next_tag[stop] + 1) % 256;
        if (!by_tag.exists(stop * 256 + tag))
          return tag;
      end
      bench_log::fail($sformatf("bench ran out of tags at stop %0d", stop));
      return 0;
    endfunction

    function logic [39:0] new_line(int bank);
      fresh_line = fresh_line + 38'd1;
      return {fresh_line ^ 38'h2a5a5a5a5a, 2'(bank)};
    endfunction

    // requests

    function stim_txn request(int stop, int kind, logic [39:0] line, int arrive_at = -1, bit exact = 0);
      stim_txn txn;
      out_req item;
      line_state state;
      stop_queue outbox;
      txn = new();
      txn.kind = kind;
      txn.requester = stop;
      txn.tag = alloc_tag(stop);
      txn.line = line;
      txn.lane = home_lane(stop, home);
      txn.arrive_at = arrive_at;
      txn.exact = exact;
      by_tag[stop * 256 + txn.tag] = txn;
      if (kind >= RD_SHARED && kind <= WR_BACK) begin
        state = line_of(line);
        state.pending[stop] = 1;
      end
      item = new();
      item.slot = '0;
      item.slot.valid = 1;
      item.slot.kind = 4'(kind);
      item.slot.dest = 5'(home);
      item.slot.src = 5'(stop);
      item.slot.tag = 8'(txn.tag);
      item.slot.line = line;
      item.txn = txn;
      outbox = queues[stop];
      outbox.reqs.push_back(item);
      return txn;
    endfunction

    function stim_txn config_request(int stop, int kind, int number, logic [31:0] data);
      return request(stop, kind, {data, 8'(number)});
    endfunction

    function void foreign_request(int stop, req_slot_t slot);
      out_req item;
      stop_queue outbox;
      item = new();
      item.slot = slot;
      item.txn = null;
      outbox = queues[stop];
      outbox.reqs.push_back(item);
    endfunction

    function void queue_beat(int stop, int kind, int dest, logic [7:0] tag, int beat, logic [255:0] data, int ready);
      out_beat item;
      stop_queue outbox;
      item = new();
      item.header.valid = 1;
      item.header.kind = 3'(kind);
      item.header.dest = 5'(dest);
      item.header.src = 5'(stop);
      item.header.tag = tag;
      item.header.beat = 1'(beat);
      item.data = data;
      item.ready = ready;
      outbox = queues[stop];
      outbox.beats.push_back(item);
      beats_queued++;
    endfunction

    // the guard and the access stay in separate statements, because a simulator may evaluate both
    // operands of || when instrumented for coverage
    function bit is_ordered(stim_txn txn);
      if (txn == null)
        return 0;
      return txn.ordered >= 0;
    endfunction

    function stim_txn find(int stop, int tag);
      int key;
      key = stop * 256 + tag;
      return by_tag.exists(key) ? by_tag[key] : null;
    endfunction

    function void maybe_release(stim_txn txn);
      if (txn.kind > WR_BACK || (txn.replied && txn.snoops_gone == 2))
        release_tag(txn);
    endfunction

    function void release_tag(stim_txn txn);
      int key;
      key = txn.requester * 256 + txn.tag;
      if (by_tag.exists(key) && by_tag[key] == txn)
        by_tag.delete(key);
    endfunction

    // the home ordered a request: the caches move in ordering order
    function void ordered(req_slot_t req, int cycle);
      stim_txn txn;
      line_state state;
      int requester;
      txn = find(int'(req.src), int'(req.tag));
      if (txn == null)
        return;
      txn.ordered = cycle;
      txn.mem_stop = mem_stop;
      txn.r_cycles = r_cycles;
      if (txn.kind == CFG_WR && int'(req.line[7:0]) >= REG_MEM_STOP && int'(req.line[7:0]) <= REG_R_CCW) begin
        case (int'(req.line[7:0]))
          REG_MEM_STOP: mem_stop = int'(req.line[12:8]);
          REG_R_CW: r_cycles[CW] = int'(req.line[13:8]);
          default: r_cycles[CCW] = int'(req.line[13:8]);
        endcase
      end
      if (txn.kind > WR_BACK)
        return;
      state = line_of(txn.line);
      state.last_use = cycle;
      requester = txn.requester;
      foreach (txn.answers[stop])
        txn.answers[stop] = CODE_NONE;
      for (int stop = 0; stop < STOPS; stop++)
        if (state.sharers[stop] && stop != requester)
          txn.answers[stop] = CODE_SHARED;
      case (txn.kind)
        RD_SHARED: begin
          if (state.owner >= 0 && state.owner != requester)
            txn.owner_stop = state.owner;
          state.sharers[requester] = 1;
          state.has_data[requester] = 0;
        end
        RD_OWN: begin
          if (state.owner >= 0 && state.owner != requester)
            txn.owner_stop = state.owner;
          if (state.sharers[requester])
            txn.answers[requester] = CODE_SHARED;
          state.owner = requester;
          state.has_data &= ~state.sharers;
          state.has_data[requester] = 0;
          state.sharers = '0;
        end
        // a requester that still holds S or O gets the line; one that lost its copy gets RETRY,
        // and a named owner gives its line up to memory
        UPGRADE: begin
          if (state.sharers[requester] || state.owner == requester) begin
            txn.answers[requester] = CODE_SHARED;
            if (state.owner >= 0 && state.owner != requester)
              txn.owner_stop = state.owner;
            state.owner = requester;
          end else if (state.owner >= 0) begin
            txn.owner_stop = state.owner;
            state.owner = -1;
          end
          // an owner keeps its data until it has forwarded it
          state.has_data &= ~state.sharers;
          state.has_data[requester] = 0;
          state.sharers = '0;
        end
        // an owner answers another stop's write-back SHARED and keeps its line
        default: begin
          txn.writer_owns = state.owner == requester;
          if (txn.writer_owns) begin
            txn.answers[requester] = CODE_OWNER;
            state.owner = -1;
          end else if (state.owner >= 0) begin
            txn.answers[state.owner] = CODE_SHARED;
          end
        end
      endcase
      if (trace_line == txn.line)
        $display("ring %0d ordered %s from %0d tag %02h: owner before %0d sharers %06h has_data %06h", cycle,
                 kind_name(txn.kind), requester, txn.tag, txn.owner_stop, state.sharers, state.has_data);
      if (txn.owner_stop >= 0)
        txn.answers[txn.owner_stop] = CODE_OWNER;
      if (txn.second_owner >= 0)
        txn.answers[txn.second_owner] = CODE_OWNER;
      if (txn.bad_code_stop >= 0)
        txn.answers[txn.bad_code_stop] = CODE_BAD;
    endfunction

    // a request presented while the home was in reset is gone
    function void lost(req_slot_t req);
      stim_txn txn;
      txn = find(int'(req.src), int'(req.tag));
      if (txn == null)
        return;
      if (txn.ordered >= 0)
        return;
      txn.lost = 1;
      if (txn.kind <= WR_BACK)
        clear_pending(txn);
      release_tag(txn);
    endfunction

    // a reset of the home drops every request in flight; owners that wait for data give up
    function void home_reset();
      int keys[$];
      foreach (by_tag[key])
        if (by_tag[key].ordered >= 0 && !by_tag[key].replied)
          keys.push_back(key);
      foreach (keys[i]) begin
        stim_txn txn;
        txn = by_tag[keys[i]];
        txn.lost = 1;
        if (txn.kind <= WR_BACK)
          clear_pending(txn);
        by_tag.delete(keys[i]);
      end
      mem_stop = 0;
      r_cycles[CW] = 48;
      r_cycles[CCW] = 52;
      foreach (lines[line]) begin
        line_state state;
        state = lines[line];
        state.owed.delete();
        if (state.owner >= 0 && !state.has_data[state.owner])
          state.owner = -1;
        state.sharers &= state.has_data;
      end
      foreach (plan[lane, id])
        plan[lane][id] = null;
    endfunction

    // the home sent a snoop: its train comes back exactly R cycles later in the other lane
    function void snoop_sent(int lane, req_slot_t snoop, int cycle);
      stim_txn txn;
      logic [23:0] value;
      int due;
      txn = find(int'(snoop.attr[4:0]), int'(snoop.attr[12:5]));
      value = '0;
      if (is_ordered(txn)) begin
        txn.home_tag = snoop.tag;
        txn.snoop_cycle = cycle;
        for (int field = 0; field < 12; field++)
          value[2 * field +: 2] = 2'(txn.answers[field_stop(lane, field, home)]);
        due = cycle + txn.r_cycles[lane];
      end else begin
        due = cycle + r_cycles[lane];
      end
      trains[1 - lane][due] = value;
    endfunction

    // stops

    function void send_owner_beats(stim_txn txn, int stop, int cycle);
      line_state state;
      state = line_of(txn.line);
      for (int beat = 0; beat < 2; beat++)
        queue_beat(stop, OWNER_DATA, home, txn.home_tag, beat, state.value[stop][256 * beat +: 256],
                   cycle + 1 + owner_delay[beat]);
      if (txn.kind == RD_OWN || txn.kind == UPGRADE)
        state.has_data[stop] = 0;
    endfunction

    function void snoop_reach(int stop, req_slot_t snoop, int cycle, bit at_dest);
      stim_txn txn;
      line_state state;
      logic [511:0] value;
      obligation owed;
      txn = find(int'(snoop.attr[4:0]), int'(snoop.attr[12:5]));
      if (stop == mem_stop_of(txn)) begin
        mem_tag_line[mem_key(stop, int'(snoop.src), int'(snoop.tag))] = snoop.line;
        if (int'(snoop.kind) == SNP_SHARED || int'(snoop.kind) == SNP_OWN) begin
          value = memory_line(snoop.line);
          for (int beat = 0; beat < 2; beat++)
            queue_beat(stop, MEM_DATA, home, snoop.tag, beat, value[256 * beat +: 256],
                       cycle + mem_latency + mem_delay[beat]);
        end
      end
      if (!is_ordered(txn))
        return;

      // every stop sees exactly one of the two snoops
      if (txn.reached[stop])
        bench_log::fail($sformatf("stop %0d reached twice by the snoops of %s from %0d tag %02h", stop,
                                  kind_name(txn.kind), txn.requester, txn.tag));
      txn.reached[stop] = 1;
      if (at_dest) begin
        txn.snoops_gone++;
        if (txn.snoops_gone == 2 && txn.reached != '1)
          bench_log::fail($sformatf("snoops of %s from %0d tag %02h reached stops %06h only", kind_name(txn.kind),
                                    txn.requester, txn.tag, txn.reached));
        maybe_release(txn);
      end

      state = line_of(txn.line);
      if (trace_line == txn.line)
        $display("ring %0d stop %0d sees %s of %0d tag %02h, owner %0d has %0d", cycle, stop, kind_name(int'(snoop.kind)),
                 txn.requester, txn.tag, txn.owner_stop, state.has_data[stop]);
      if (stop == txn.owner_stop) begin
        if (state.has_data[stop]) begin
          send_owner_beats(txn, stop, cycle);
        end else begin
          owed = new();
          owed.stop = stop;
          owed.txn = txn;
          state.owed.push_back(owed);
        end
      end
      if (stop == txn.requester && txn.kind == WR_BACK) begin
        if (txn.writer_owns) begin
          for (int beat = 0; beat < 2; beat++)
            queue_beat(stop, WB_DATA, home, snoop.tag, beat, state.value[stop][256 * beat +: 256],
                       txn.hold_beats ? HELD : cycle + 1 + writer_delay);
          state.has_data[stop] = 0;
        end
        state.pending[stop] = 0;
        txn.replied = 1;
        maybe_release(txn);
      end
    endfunction

    // a held writer's beats leave from the given cycle on
    function void release_beats(stim_txn txn, int cycle);
      stop_queue outbox;
      txn.hold_beats = 0;
      outbox = queues[txn.requester];
      foreach (outbox.beats[i])
        if (outbox.beats[i].ready == HELD && int'(outbox.beats[i].header.kind) == WB_DATA &&
            outbox.beats[i].header.tag == txn.home_tag)
          outbox.beats[i].ready = cycle;
    endfunction

    function int mem_stop_of(stim_txn txn);
      if (is_ordered(txn))
        return txn.mem_stop;
      return mem_stop;
    endfunction

    function void run_obligations(line_state state, int stop, int cycle);
      obligation remaining[$];
      foreach (state.owed[i]) begin
        if (state.owed[i].stop == stop && state.has_data[stop])
          send_owner_beats(state.owed[i].txn, stop, cycle);
        else
          remaining.push_back(state.owed[i]);
      end
      state.owed = remaining;
    endfunction

    function void reply_reach(int stop, data_header_t header, logic [255:0] data, int cycle);
      stim_txn txn;
      line_state state;
      txn = find(stop, int'(header.tag));
      if (!is_ordered(txn))
        return;
      if (txn.kind > UPGRADE)
        return;
      txn.reply_kind = int'(header.kind);
      txn.reply_data[header.beat] = data;
      txn.reply_count++;
      if (txn.reply_count < 2 && (txn.reply_kind == DATA_SHARED || txn.reply_kind == DATA_OWN))
        return;
      txn.replied = 1;
      txn.replied_cycle = cycle;
      maybe_release(txn);
      state = line_of(txn.line);
      if (trace_line == txn.line)
        $display("ring %0d stop %0d got %s, owner %0d", cycle, stop, beat_kind_name(txn.reply_kind), state.owner);
      state.pending[stop] = 0;
      case (txn.reply_kind)
        DATA_SHARED: begin
          if (state.sharers[stop]) begin
            state.has_data[stop] = 1;
            state.value[stop] = {txn.reply_data[1], txn.reply_data[0]};
            recycle(txn.line, stop, 0);
          end
        end
        DATA_OWN, COMPLETE: begin
          state.has_data[stop] = 1;
          if (txn.reply_kind == DATA_OWN)
            state.value[stop] = {txn.reply_data[1], txn.reply_data[0]};
          if ($urandom_range(99) < write_percent)
            state.value[stop] = {random_beat(), random_beat()};
          run_obligations(state, stop, cycle);
          if (state.owner == stop && state.has_data[stop])
            recycle(txn.line, stop, 1);
        end
        default: ;
      endcase
    endfunction

    // the memory stop takes a MEM_WRITE into the line of the snoop with the same source and tag
    function int mem_key(int stop, int src, int tag);
      return (stop * 32 + src) * 256 + tag;
    endfunction

    function void deliver(int stop, data_header_t header, logic [255:0] data, int cycle);
      logic [511:0] value;
      int key;
      if (int'(header.kind) == MEM_WRITE) begin
        key = mem_key(stop, int'(header.src), int'(header.tag));
        if (mem_tag_line.exists(key)) begin
          value = memory_line(mem_tag_line[key]);
          value[256 * header.beat +: 256] = data;
          memory[mem_tag_line[key]] = value;
          if (int'(header.src) == home)
            mem_writes_matched++;
        end else if (int'(header.src) == home) begin
          bench_log::fail($sformatf("memory stop %0d cannot match %s to a snoop it saw", stop, beat_text(header)));
        end
      end else if (int'(header.src) == home && int'(header.kind) >= DATA_SHARED) begin
        reply_reach(stop, header, data, cycle);
      end
    endfunction

    // another home's write-back to the memory stop, registered as its snoop reaches memory
    function void foreign_write_back(int writer_home, logic [7:0] tag, logic [39:0] line, logic [511:0] value,
                                     int ready);
      mem_tag_line[mem_key(mem_stop, writer_home, int'(tag))] = line;
      for (int beat = 0; beat < 2; beat++)
        queue_beat(writer_home, MEM_WRITE, mem_stop, tag, beat, value[256 * beat +: 256], ready);
    endfunction

    function void config_reach(int stop, req_slot_t rsp, int cycle);
      stim_txn txn;
      txn = find(stop, int'(rsp.tag));
      if (txn == null)
        return;
      if (txn.kind < CFG_WR)
        return;
      txn.cfg_result = rsp.line[39:8];
      txn.replied = 1;
      txn.replied_cycle = cycle;
      release_tag(txn);
    endfunction

    function bit may_insert(out_req item, int arrival);
      stim_txn txn;
      txn = item.txn;
      if (txn == null)
        return 1;
      if (txn.arrive_at < 0)
        return 1;
      if (!txn.exact)
        return arrival >= txn.arrive_at;
      if (arrival > txn.arrive_at) begin
        bench_log::fail($sformatf("bench could not place %s from stop %0d for cycle %0d", kind_name(txn.kind),
                                  txn.requester, txn.arrive_at));
        txn.exact = 0;
        return 1;
      end
      return arrival == txn.arrive_at;
    endfunction

    function void stop_act(int lane, int hop, int id, int cycle);
      int stop;
      int arrival;
      int dest_hop;
      out_req item;
      out_beat beat;
      stop_queue outbox;
      req_slot_t foreign;
      data_header_t header;
      stop = stop_at(lane, hop, home);
      arrival = (hop == 0) ? cycle + 45 : cycle + 46 - 2 * hop;

      // response-slot claims of other homes
      if (claim_homes[stop] && stop != home) begin
        logic [5:0] claim;
        claim = ring[lane][id].claim;
        if (claim[5] && int'(claim[4:0]) == stop) begin
          if (!claims_on) begin
            ring[lane][id].claim = '0;
            claims_held[lane][stop]--;
          end
        end else if ((!claim[5] || int'(claim[4:0]) >= STOPS) && claims_on &&
                     claims_held[lane][stop] < foreign_claim_limit) begin
          ring[lane][id].claim = {1'b1, 5'(stop)};
          claims_held[lane][stop]++;
        end
      end

      // request slot
      if (ring[lane][id].req.valid) begin
        if (int'(ring[lane][id].req.src) == home && ring[lane][id].req.kind >= SNP_SHARED &&
            ring[lane][id].req.kind <= SNP_WR_BACK)
          snoop_reach(stop, ring[lane][id].req, cycle, int'(ring[lane][id].req.dest) == stop);
        else if (int'(ring[lane][id].req.src) == home && int'(ring[lane][id].req.kind) == CFG_RSP &&
                 int'(ring[lane][id].req.dest) == stop)
          config_reach(stop, ring[lane][id].req, cycle);
        // the home's own core takes only what the home sent to it
        if (int'(ring[lane][id].req.dest) == stop && (stop != home || int'(ring[lane][id].req.kind) == CFG_RSP))
          ring[lane][id].req.valid = 0;
      end
      if (plan[lane][id] != null && plan_stop(lane, id) == stop) begin
        if (!ring[lane][id].req.valid && !ring[lane][id].req.rsv && !req_reserved(lane, arrival)) begin
          item = new();
          item.slot = '0;
          item.slot.valid = 1;
          item.slot.kind = 4'(plan[lane][id].kind);
          item.slot.dest = 5'(home);
          item.slot.src = 5'(stop);
          item.slot.tag = 8'(plan[lane][id].tag);
          item.slot.line = plan[lane][id].line;
          ring[lane][id].req = item.slot;
          ring[lane][id].req.rsv = rsv_of(lane, id);
          plan[lane][id].inserted = cycle;
          requests_inserted++;
          inserted_cycles.push_back(arrival + 1);
        end else begin
          workload_dropped++;
          plan_dropped(plan[lane][id]);
        end
        plan[lane][id] = null;
      end
      outbox = queues[stop];
      if (flood_on && !ring[lane][id].req.valid && !ring[lane][id].req.rsv && !req_reserved(lane, arrival) &&
          home_lane(stop, home) == lane && outbox.reqs.size() == 0)
        flood_request(stop);
      if (!ring[lane][id].req.valid && !ring[lane][id].req.rsv && !req_reserved(lane, arrival) &&
          home_lane(stop, home) == lane && outbox.reqs.size() != 0) begin
        item = outbox.reqs[0];
        if (may_insert(item, arrival)) begin
          void'(outbox.reqs.pop_front());
          ring[lane][id].req = item.slot;
          ring[lane][id].req.rsv = 0;
          if (item.txn != null) begin
            item.txn.inserted = cycle;
            requests_inserted++;
          end
        end
      end
      // the reservation is tested after the draw, so that it leaves the random sequence as it was
      if (!ring[lane][id].req.valid && !ring[lane][id].req.rsv && foreign_req_rate > 0 && hop >= 2 && foreign_now(cycle) &&
          $urandom_range(999) < foreign_req_rate && !req_reserved(lane, arrival)) begin
        foreign = '0;
        foreign.valid = 1;
        dest_hop = $urandom_range(hop - 1, 0);
        foreign.dest = 5'(stop_at(lane, dest_hop, home));
        foreign.kind = 4'($urandom_range(15));
        if (dest_hop == 0 && foreign.kind >= RD_SHARED && foreign.kind <= CFG_RD)
          foreign.kind = 4'(12);
        if ($urandom_range(19) == 0)
          foreign.dest = 5'($urandom_range(31, 24));
        foreign.src = 5'(stop);
        foreign.tag = 8'($urandom);
        foreign.line = {8'($urandom), 32'($urandom)};
        foreign.attr = 16'($urandom);
        ring[lane][id].req = foreign;
        foreign_sent++;
      end

      // data slot
      if (ring[lane][id].dhdr.valid && int'(ring[lane][id].dhdr.dest) == stop &&
          (stop != home || ring[lane][id].dhdr.kind >= MEM_WRITE)) begin
        deliver(stop, ring[lane][id].dhdr, ring[lane][id].data, cycle);
        ring[lane][id].dhdr.valid = 0;
      end
      // the first beat that is ready goes, so that a memory answer still waiting holds up no other
      if (!ring[lane][id].dhdr.valid && !beat_reserved(lane, arrival) && home_lane(stop, home) == lane &&
          outbox.beats.size() != 0) begin
        int index;
        index = -1;
        foreach (outbox.beats[i])
          if (index < 0 && outbox.beats[i].ready <= cycle)
            index = i;
        if (index >= 0) begin
          beat = outbox.beats[index];
          outbox.beats.delete(index);
          ring[lane][id].dhdr = beat.header;
          ring[lane][id].data = beat.data;
        end
      end
      if (!ring[lane][id].dhdr.valid && foreign_beat_rate > 0 && hop >= 2 && foreign_now(cycle) &&
          $urandom_range(999) < foreign_beat_rate && !beat_reserved(lane, arrival)) begin
        header = '0;
        header.valid = 1;
        dest_hop = $urandom_range(hop - 1, 0);
        header.dest = 5'(stop_at(lane, dest_hop, home));
        header.kind = 3'($urandom_range(7));
        if (dest_hop == 0 && header.kind <= WB_DATA)
          header.kind = 3'(MEM_WRITE);
        if ($urandom_range(19) == 0)
          header.dest = 5'($urandom_range(31, 24));
        header.src = 5'(stop);
        header.tag = 8'($urandom);
        header.beat = 1'($urandom);
        ring[lane][id].dhdr = header;
        ring[lane][id].data = random_beat();
        foreign_sent++;
      end
    endfunction

    // one cycle of the ring outside the home; out is what the home puts on its outputs this
    // cycle, and the result is what reaches its inputs
    function void step(int cycle, slot_t out [2], bit home_blank, output slot_t inputs [2]);
      int id;
      slot_t entering;
      for (int lane = 0; lane < 2; lane++) begin
        id = cycle % ROTATION;
        entering = home_blank ? '0 : out[lane];

        // the claim passes the home also in reset
        if (home_blank)
          entering.claim = $isunknown(out[lane].claim) ? 6'd0 : out[lane].claim;
        if (entering.claim[5] && int'(entering.claim[4:0]) != home && int'(entering.claim[4:0]) < STOPS)
          foreign_claims_seen++;
        // traffic of other stops for this stop, or for no stop, has been seen passing and leaves
        if (entering.req.valid && int'(entering.req.src) != home && (int'(entering.req.dest) >= STOPS ||
            (int'(entering.req.dest) == home && !(entering.req.kind >= RD_SHARED && entering.req.kind <= CFG_RD))))
          entering.req.valid = 0;
        if (entering.dhdr.valid && int'(entering.dhdr.src) != home && (int'(entering.dhdr.dest) >= STOPS ||
            (int'(entering.dhdr.dest) == home && entering.dhdr.kind > WB_DATA)))
          entering.dhdr.valid = 0;
        entering.req.rsv = rsv_of(lane, id);
        entering.rsp = '0;
        ring[lane][id] = entering;
        if (workload_on)
          workload_plan(lane, id, cycle);
        for (int hop = (lane == CW) ? 0 : 1; hop < STOPS; hop++)
          stop_act(lane, hop, ((cycle - 1 - pos_of_hop(hop)) % ROTATION + ROTATION) % ROTATION, cycle);
        id = (cycle + 2) % ROTATION;
        if (cycle >= block_from[lane] && cycle < block_until[lane] && !ring[lane][id].req.valid) begin
          ring[lane][id].req = '0;
          ring[lane][id].req.valid = 1;
          ring[lane][id].req.kind = 4'(SNP_SHARED);
          ring[lane][id].req.src = 5'(wrap(home - 6));
          ring[lane][id].req.dest = 5'(stop_at(lane, 1, home));
          ring[lane][id].req.line = {8'($urandom), 32'($urandom)};
        end
        if (cycle >= pass_from[lane] && cycle < pass_until[lane] && cycle % 5 == 0 && !ring[lane][id].dhdr.valid) begin
          ring[lane][id].dhdr = '0;
          ring[lane][id].dhdr.valid = 1;
          ring[lane][id].dhdr.kind = 3'(OWNER_DATA);
          ring[lane][id].dhdr.src = 5'(stop_at(lane, 18, home));
          ring[lane][id].dhdr.dest = 5'(stop_at(lane, 1, home));
          ring[lane][id].data = random_beat();
        end
        if (cycle >= full_from[lane] && cycle < full_until[lane] && !ring[lane][id].dhdr.valid) begin
          ring[lane][id].dhdr = '0;
          ring[lane][id].dhdr.valid = 1;
          ring[lane][id].dhdr.kind = 3'(DATA_SHARED);
          ring[lane][id].dhdr.src = 5'(stop_at(lane, 20, home));
          ring[lane][id].dhdr.dest = 5'(stop_at(lane, 2, home));
          ring[lane][id].dhdr.tag = 8'(cycle);
          ring[lane][id].data = random_beat();
        end
        if (placed[lane].exists(cycle)) begin
          place(lane, id, cycle, placed[lane][cycle]);
          placed[lane].delete(cycle);
        end
        inputs[lane] = ring[lane][id];
        inputs[lane].req.rsv = rsv_of(lane, id);
        if (trains[lane].exists(cycle) && ring[lane][id].claim != {1'b1, 5'(home)})
          bench_log::fail($sformatf("train due on the %s input in a response slot that carries claim %02h, not this home's",
                                    lane_name(lane), ring[lane][id].claim));
        if (trains[lane].exists(cycle)) begin
          inputs[lane].rsp = trains[lane][cycle];
          trains[lane].delete(cycle);
        end else if (placed_rsp[lane].exists(cycle)) begin
          inputs[lane].rsp = placed_rsp[lane][cycle];
          placed_rsp[lane].delete(cycle);
        end else if (foreign_rsp_rate > 0 && foreign_now(cycle) && $urandom_range(999) < foreign_rsp_rate) begin
          inputs[lane].rsp = 24'($urandom);
        end else begin
          inputs[lane].rsp = '0;
        end
      end
      if (stress_rate > 0 && $urandom_range(999) < stress_rate)
        stress_request();
    endfunction

    function bit foreign_now(int cycle);
      return cycle >= foreign_from && cycle < foreign_until;
    endfunction

    // slots that reach the home in the given cycle with a placed request or beat
    function bit req_reserved(int lane, int arrival);
      if (!placed[lane].exists(arrival))
        return 0;
      return placed[lane][arrival].req.valid;
    endfunction

    function bit beat_reserved(int lane, int arrival);
      if (!placed[lane].exists(arrival))
        return 0;
      return placed[lane][arrival].dhdr.valid;
    endfunction

    // A placed request or beat takes the place of random traffic of other stops but of nothing
    // that this home sends or is sent, and a request needs an unmarked slot. A placed train needs
    // a cycle with no train of this home due. The stops leave the slot's placed parts empty on
    // its last rotation, so that a stop's beat or request for the home that would have gone
    // there takes a later slot. Traffic that passed the home in that slot a rotation earlier,
    // such as a candidate not taken, still stands in the way, and so does anything put there
    // before the test placed its traffic.
    function void place(int lane, int id, int cycle, slot_t slot);
      if (slot.req.valid) begin
        if ((ring[lane][id].req.valid && (int'(ring[lane][id].req.src) == home ||
             (int'(ring[lane][id].req.dest) == home && ring[lane][id].req.kind >= RD_SHARED &&
              ring[lane][id].req.kind <= CFG_RD))) || (slot.req.kind <= CFG_RD && rsv_of(lane, id)))
          bench_log::fail($sformatf("bench could not place %s in the %s lane for cycle %0d", req_text(slot.req),
                                    lane_name(lane), cycle));
        else
          ring[lane][id].req = slot.req;
        ring[lane][id].req.rsv = rsv_of(lane, id);
      end
      if (slot.dhdr.valid) begin
        if (ring[lane][id].dhdr.valid && (int'(ring[lane][id].dhdr.src) == home ||
            (int'(ring[lane][id].dhdr.dest) == home && ring[lane][id].dhdr.kind <= WB_DATA))) begin
          bench_log::fail($sformatf("bench could not place %s in the %s lane for cycle %0d", beat_text(slot.dhdr),
                                    lane_name(lane), cycle));
        end else begin
          ring[lane][id].dhdr = slot.dhdr;
          ring[lane][id].data = slot.data;
        end
      end
      if (slot.rsp != 0) begin
        if (trains[lane].exists(cycle))
          bench_log::fail($sformatf("bench could not place a train in the %s lane for cycle %0d", lane_name(lane), cycle));
        else
          placed_rsp[lane][cycle] = slot.rsp;
        ring[lane][id].claim = slot.claim;
      end
    endfunction

    // claims left on the ring by a power-up, with owners that are no stop
    function void junk_claims(int count);
      for (int i = 0; i < count; i++)
        for (int lane = 0; lane < 2; lane++)
          if (!ring[lane][(7 * i + 3) % ROTATION].claim[5])
            ring[lane][(7 * i + 3) % ROTATION].claim = {1'b1, 5'(STOPS + i % 8)};
    endfunction

    function bit train_scheduled(int lane, int cycle);
      return trains[lane].exists(cycle);
    endfunction

    function string busy_text();
      foreach (queues[stop])
        if (queues[stop].beats.size() != 0 || queues[stop].reqs.size() != 0)
          return $sformatf("stop %0d has %0d beats and %0d requests to send", stop, queues[stop].beats.size(),
                           queues[stop].reqs.size());
      if (trains[0].size() != 0 || trains[1].size() != 0)
        return "trains due";
      foreach (ring[lane, id]) begin
        if (ring[lane][id].dhdr.valid && int'(ring[lane][id].dhdr.dest) == home && ring[lane][id].dhdr.kind <= WB_DATA)
          return "beats for the home on the ring";
        if (ring[lane][id].dhdr.valid && int'(ring[lane][id].dhdr.src) == home && ring[lane][id].dhdr.kind >= MEM_WRITE)
          return "beats from the home on the ring";
        if (ring[lane][id].req.valid && int'(ring[lane][id].req.dest) == home && ring[lane][id].req.kind >= RD_SHARED &&
            ring[lane][id].req.kind <= CFG_RD)
          return "requests for the home on the ring";
      end
      foreach (lines[line])
        if (lines[line].owed.size() != 0 || lines[line].pending != 0)
          return $sformatf("line %010h owes %0d forwards, requests pending from %06h", line, lines[line].owed.size(),
                           lines[line].pending);
      return "";
    endfunction

    function bit idle();
      return busy_text() == "";
    endfunction

    function bit beats_waiting();
      foreach (queues[stop])
        if (queues[stop].beats.size() != 0)
          return 1;
      return 0;
    endfunction

    // cache states set up by a test

    function void set_owner(logic [39:0] line, int stop);
      line_state state;
      state = line_of(line);
      state.owner = stop;
      state.has_data[stop] = 1;
      state.value[stop] = {random_beat(), random_beat()};
    endfunction

    function void add_sharer(logic [39:0] line, int stop);
      line_state state;
      state = line_of(line);
      state.sharers[stop] = 1;
      state.has_data[stop] = 1;
      state.value[stop] = memory_line(line);
    endfunction

    // sustained workload: one request planned for every slot that reaches the home in its lane's
    // half of the cycles, so that the two lanes never offer a candidate in the same cycle

    function int side_stop(int lane);
      // cw requesters sit 12 to 23 stops clockwise of the home, ccw requesters 1 to 11
      return (lane == CW) ? wrap(home + 12 + $urandom_range(11)) : wrap(home + 1 + $urandom_range(10));
    endfunction

    function void fill_pools(int per_lane);
      pool_list pool;
      logic [39:0] line;
      int stop;
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 2; lane++) begin
          for (int i = 0; i < per_lane; i++) begin
            line = new_line(bank);
            stop = side_stop(lane);
            add_sharer(line, stop);
            add_sharer(line, wrap(stop + 1 + $urandom_range(21)));
            pool = up_pool[bank][lane];
            pool.add(line, stop);
          end
          for (int i = 0; i < per_lane / 2; i++) begin
            line = new_line(bank);
            stop = side_stop(lane);
            set_owner(line, stop);
            pool = wb_pool[bank][lane];
            pool.add(line, stop);
          end
        end
        for (int i = 0; i < per_lane / 2; i++) begin
          line = new_line(bank);
          stop = side_stop(reply_lane(mem_stop, home));
          set_owner(line, stop);
          pool = owned_pool[bank];
          pool.add(line, stop);
        end
      end
    endfunction

    function bit line_quiet(line_state state, int cycle);
      return state.pending == 0 && state.owed.size() == 0 && cycle > state.last_use + 300;
    endfunction

    function void recycle(logic [39:0] line, int stop, int owned);
      pool_list pool;
      int bank;
      if (!workload_on)
        return;
      bank = int'(line[1:0]);
      pool = (owned == 0) ? up_pool[bank][home_lane(stop, home)] : wb_pool[bank][home_lane(stop, home)];
      pool.add(line, stop);
    endfunction

    function stim_txn workload_txn(int bank, int lane, int pattern, int cycle);
      pool_item_t item;
      pool_list pool;
      line_state state;
      stim_txn txn;
      int kind;
      int stop;
      logic [39:0] line;
      kind = 0;
      case (pattern)
        0: begin
          stop = side_stop(lane);
          kind = (workload_count % 8 < 4) ? RD_SHARED : RD_OWN;
          line = new_line(bank);
          if ((workload_count / 16) % 4 == 0) begin
            pool = owned_pool[bank];
            for (int tries = 0; tries < 4 && pool.items.size() != 0; tries++) begin
              item = pool.items.pop_front();
              state = line_of(item.line);
              if (line_quiet(state, cycle) && state.owner >= 0 && state.owner != stop &&
                  state.has_data[state.owner]) begin
                line = item.line;
                break;
              end
            end
          end
        end
        2: begin
          pool = wb_pool[bank][lane];
          while (pool.items.size() != 0 && kind == 0) begin
            item = pool.items.pop_front();
            state = line_of(item.line);
            if (line_quiet(state, cycle) && state.owner == item.stop && state.has_data[item.stop]) begin
              kind = WR_BACK;
              stop = item.stop;
              line = item.line;
            end
          end
        end
        default: begin
          pool = up_pool[bank][lane];
          while (pool.items.size() != 0 && kind == 0) begin
            item = pool.items.pop_front();
            state = line_of(item.line);
            if (line_quiet(state, cycle) && state.sharers[item.stop] && state.has_data[item.stop] &&
                state.owner < 0) begin
              kind = UPGRADE;
              stop = item.stop;
              line = item.line;
            end
          end
        end
      endcase
      if (kind == 0)
        return null;
      txn = new();
      txn.kind = kind;
      txn.requester = stop;
      txn.tag = alloc_tag(stop);
      txn.line = line;
      txn.lane = lane;
      txn.workload = 1;
      by_tag[stop * 256 + txn.tag] = txn;
      state = line_of(line);
      state.pending[stop] = 1;
      state.last_use = cycle;
      return txn;
    endfunction

    function int plan_stop(int lane, int id);
      stim_txn txn;
      txn = plan[lane][id];
      if (txn == null)
        return -1;
      return txn.requester;
    endfunction

    function void plan_dropped(stim_txn txn);
      clear_pending(txn);
      release_tag(txn);
    endfunction

    // All MEM_WRITEs leave in the memory stop's reply direction. Requests that come in on the
    // other lane are answered in that direction, so they are mostly upgrades and write-backs,
    // which keeps both output lanes below one beat per cycle; the whole mix stays 25% reads,
    // 25% write-backs and 50% upgrades.
    function int workload_pattern(int lane, int count);
      int light [10];
      int heavy [10];
      light = '{1, 1, 2, 1, 1, 2, 1, 1, 2, 1};
      heavy = '{0, 1, 0, 2, 0, 1, 0, 2, 0, 1};
      return (lane == reply_lane(mem_stop, home)) ? heavy[count % 10] : light[count % 10];
    endfunction

    function int random_bank();
      int open[$];
      for (int bank = 0; bank < 4; bank++)
        if (workload_banks[bank])
          open.push_back(bank);
      return open[$urandom_range(open.size() - 1)];
    endfunction

    function void workload_plan(int lane, int id, int cycle);
      int turn;
      int bank;
      bit missed;
      stim_txn txn;
      if (!workload_both_lanes && (cycle % 2) != ((lane == CW) ? 1 : 0))
        return;
      if (rsv_of(lane, id) || plan[lane][id] != null)
        return;

      // the slot leaving the home now is back at its input ROTATION - 2 cycles later
      planned_cycles.push_back(cycle + ROTATION - 1);
      missed = 0;

      // The kind follows the lane's count and its bank in turn even where the bank is drawn at
      // random, so each lane sends the same kinds in the same order either way.
      for (int tries = 0; tries < 4; tries++) begin
        turn = lane_count[lane] % 4;
        if (workload_banks[turn]) begin
          if (workload_random_banks)
            bank = random_bank();
          else
            bank = turn;
          txn = workload_txn(bank, lane, workload_pattern(lane, lane_count[lane] / 4 + turn), cycle);
          lane_count[lane]++;
          workload_count++;
          if (txn != null) begin
            plan[lane][id] = txn;
            break;
          end
          workload_missed++;
          missed = 1;
        end else begin
          lane_count[lane]++;
        end
      end
      if (missed)
        missed_cycles.push_back(cycle + ROTATION - 1);
    endfunction

    function void flood_request(int stop);
      int bank;
      for (int tries = 0; tries < 4; tries++) begin
        bank = flood_count % 4;
        flood_count++;
        if (flood_banks[bank])
          break;
      end
      void'(request(stop, (flood_count % 3 == 0) ? RD_OWN : RD_SHARED, new_line(bank)));
    endfunction

    // random traffic on a handful of lines, each stop keeping to its own cache state

    function void stress_request();
      logic [39:0] line;
      line_state state;
      int stop;
      int kind;
      int pick;
      line = stress_lines[$urandom_range(stress_lines.size() - 1)];
      stop = $urandom_range(STOPS - 1);
      state = line_of(line);
      if (state.pending[stop])
        return;

      // a stop whose copy a later request has taken still holds it until that snoop reaches
      // it, so it asks for nothing until then
      if (state.has_data[stop] && state.owner != stop && !state.sharers[stop])
        return;
      foreach (state.owed[i])
        if (state.owed[i].stop == stop)
          return;
      pick = $urandom_range(99);
      kind = 0;
      if (state.owner == stop) begin
        if (state.has_data[stop] && pick < 70)
          kind = WR_BACK;
      end else if (state.sharers[stop] && state.has_data[stop]) begin
        kind = (pick < 60) ? UPGRADE : RD_OWN;
      end else if (!state.sharers[stop]) begin
        kind = (pick < 50) ? RD_SHARED : (pick < 85) ? RD_OWN : UPGRADE;
      end
      if (kind != 0)
        void'(request(stop, kind, line));
    endfunction

  endclass

endpackage

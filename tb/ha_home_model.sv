`timescale 1ns / 1ps

package ha_home_model_pkg;
  import ha_bench_pkg::*;

  class home_txn;
    int id;
    int kind;
    int requester;
    int req_tag;
    logic [39:0] line;
    int lane;
    int presented;
    int ordered;
    int hash_sel;
    int r_cycles[2];
    int mem_stop;
    int entry_limit;
    int bank = -1;
    int entry = -1;
    logic [7:0] home_tag;
    int snoop_out[2];
    bit train_in[2];
    int train_cycle[2];
    logic [23:0] train[2];
    bit mem_in[2];
    bit own_in[2];
    bit wb_in[2];
    logic [255:0] mem_beat[2];
    logic [255:0] own_beat[2];
    logic [255:0] wb_beat[2];
    int last_in = -1;
    int mem_last = -1;
    int own_last = -1;
    int wb_last = -1;
    int mw_first = -1;
    int reused_at = -1;
    bit decided;
    bit owner_named;
    int requester_code;
    bit cancelled;
    bit writes_memory;
    home_txn holder;
    bit withdrawn;
    int last_reader = -1;
    int second_read_from = -1;
    int own_lb;
    int held_until = -1;
    int retire_by = 1 << 30;
    int unproven_cycle = -1;
    int unproven_horizon;
    int reply_kind = -1;
    int reply_beats;
    int reply_seen;
    int reply_first = -1;
    int reply_last = -1;
    logic [255:0] expect_data[2];
    bit buffered;
    int mw_seen;
    int mw_last = -1;
    home_txn prev;
    home_txn pred;
    home_txn succ;
    bit link_checked;
    bit complete;
    int complete_cycle;
    int lb;
    bit stuck_reported;
    string arrivals = "";

    function new();
      snoop_out = '{-1, -1};
      train_cycle = '{-1, -1};
    endfunction

    function string text();
      string behind;
      behind = "";
      if (pred != null)
        behind = $sformatf(", behind #%0d", pred.id);
      return $sformatf("%s#%0d from %0d tag %02h line %010h (bank %0d entry %0d, ordered %0d%s)",
                       kind_name(kind), id, requester, req_tag, line, bank, entry, ordered, behind);
    endfunction
  endclass

  // queues in arrays are kept in holders: indexed push_back into a class's queue array is lost
  class txn_fifo;
    home_txn items[$];
  endclass

  class event_list;
    int cycles[$];
  endclass

  class cfg_txn;
    int kind;
    int reg_num;
    logic [31:0] wdata;
    int src;
    int tag;
    int lane;
    int ordered;
    bit quiet;
    int r_old[2];
    bit exact;
    logic [31:0] value;
    int counter = -1;
    bit counter_clears;
    home_txn prior[$];
    bit done;
    logic [31:0] result;
    int rsp_cycle;
  endclass

  class home_model;
    int home;
    int entries = 32;
    bit entries_known;

    int reg_mem_stop;
    int reg_r[2];
    int reg_hash_sel;
    int reg_entry_limit;
    int reg_idle_delay;
    int reg_claim_limit;

    // a CLAIM_LIMIT written by a request ordered in cycle n applies from n + 3 on
    int claim_limit_before;
    int claim_limit_from;

    // counter events by cycle: 0 ordered, 1 bounced, 2 stray, 3 protocol
    event_list events[4];
    event_list bank_bounces[4];
    event_list bank_orders[4];
    bit error_seen[bit [47:0]];
    int clear_lo[4];
    int clear_hi[4];

    home_txn slot_txn[4][32];
    home_txn last_of_line[logic [39:0]];
    home_txn open_txns[$];
    txn_fifo snoop_fifo[2];
    home_txn train_due[2][int];
    home_txn reply_map[int];
    cfg_txn cfg_open[$];
    cfg_txn quiet_write;
    cfg_txn last_cfg;
    int next_id;
    int last_snoop_out[2];
    int last_activity;
    int last_config = -1000;
    int max_lb;
    int reset_end;
    bit stuck_checks = 1;
    int now;

    // entries below a taken one judged held and left open; refusals for a full bank or a quiet
    // write, for snoop room, and left open
    int judged[5];
    bit trace;

    // results kept for the tests
    int buffered_latency[$];
    home_txn finished_log[$];
    bit keep_log;
    int slot_missed[2];
    int slot_missed_idle[2];
    int slot_offered[2];

    // ring output cycles of the last two beats of each bank in each lane, latest first
    int bank_beats_out[4][2][2];

    function new(int home_stop);
      home = home_stop;
      reset_state(0);
    endfunction

    function void reset_state(int cycle);
      reg_mem_stop = 0;
      reg_r[CW] = 48;
      reg_r[CCW] = 52;
      reg_hash_sel = 0;
      reg_entry_limit = entries;
      reg_idle_delay = 16;
      reg_claim_limit = 48;
      claim_limit_before = 48;
      claim_limit_from = cycle;
      for (int i = 0; i < 4; i++) begin
        events[i] = new();
        bank_bounces[i] = new();
        bank_orders[i] = new();
        clear_lo[i] = -1000;
        clear_hi[i] = -1000;
      end
      error_seen.delete();
      foreach (bank_beats_out[b, l, k])
        bank_beats_out[b][l][k] = -1000;
      foreach (slot_txn[b, e])
        slot_txn[b][e] = null;
      last_of_line.delete();
      open_txns.delete();
      snoop_fifo[0] = new();
      snoop_fifo[1] = new();
      train_due[0].delete();
      train_due[1].delete();
      reply_map.delete();
      cfg_open.delete();
      quiet_write = null;
      last_snoop_out = '{-1000, -1000};
      last_activity = cycle;
      max_lb = cycle;
      reset_end = cycle;
    endfunction

    function int count_events(int which, int from_cycle, int to_cycle);
      event_list list;
      int total;
      list = events[which];
      total = 0;
      foreach (list.cycles[i])
        if (list.cycles[i] >= from_cycle && list.cycles[i] <= to_cycle)
          total++;
      return total;
    endfunction

    // the errors of one bank in one cycle count once
    function void add_event(int which, int cycle, int bank = -1);
      event_list list;
      if (bank >= 0) begin
        if (error_seen.exists({8'(which), 8'(bank), 32'(cycle)}))
          return;
        error_seen[{8'(which), 8'(bank), 32'(cycle)}] = 1;
      end
      list = events[which];
      list.cycles.push_back(cycle);
    endfunction

    function bit busy();
      foreach (open_txns[i])
        if (!open_txns[i].complete)
          return 1;
      return (cfg_open.size() != 0) || (snoop_fifo[0].items.size() != 0) || (snoop_fifo[1].items.size() != 0);
    endfunction

    // ordering

    function home_txn take_request(int lane, req_slot_t req, int cycle);
      home_txn txn;
      event_list list;
      int key;
      if (quiet_write != null)
        check_quiet(cycle, $sformatf("%s ordered", kind_name(int'(req.kind))));
      txn = new();
      txn.id = next_id++;
      txn.kind = int'(req.kind);
      txn.requester = int'(req.src);
      txn.req_tag = int'(req.tag);
      txn.line = req.line;
      txn.lane = lane;
      txn.presented = cycle - 1;
      txn.ordered = cycle;
      txn.hash_sel = reg_hash_sel;
      txn.r_cycles = reg_r;
      txn.mem_stop = reg_mem_stop;
      txn.entry_limit = reg_entry_limit;
      if (txn.kind == RD_SHARED || txn.kind == RD_OWN) begin
        txn.reply_kind = (txn.kind == RD_SHARED) ? DATA_SHARED : DATA_OWN;
        txn.reply_beats = 2;
      end
      txn.prev = last_of_line.exists(req.line) ? last_of_line[req.line] : null;
      last_of_line[req.line] = txn;
      for (int lane = 0; lane < 2; lane++) begin
        txn_fifo fifo;
        fifo = snoop_fifo[lane];

        // two places of eight must be free
        if (fifo.items.size() > 6)
          bench_log::fail($sformatf("%s ordered with %0d snoops waiting in the %s lane", txn.text(), fifo.items.size(),
                                    lane_name(lane)));
        fifo.items.push_back(txn);
      end
      if (txn.kind != WR_BACK) begin
        key = txn.requester * 256 + txn.req_tag;
        if (reply_map.exists(key)) begin
          home_txn older;
          older = reply_map[key];
          if (older.reply_seen < older.reply_beats)
            bench_log::fail($sformatf("bench reused tag %02h of stop %0d", txn.req_tag, txn.requester));
        end
        reply_map[key] = txn;
      end
      add_event(0, cycle);
      list = bank_orders[bank_of(req.line, reg_hash_sel)];
      list.cycles.push_back(cycle);
      if (trace)
        $display("trace %0d: ordered %s", cycle, txn.text());
      open_txns.push_back(txn);
      last_activity = cycle;
      return txn;
    endfunction

    function void take_bounce(int cycle, int bank);
      event_list list;
      add_event(1, cycle);
      if (bank >= 0) begin
        list = bank_bounces[bank];
        list.cycles.push_back(cycle);
      end
    endfunction

    function logic [31:0] id_value();
      return {18'd0, 6'(entries), 3'd0, 5'(home)};
    endfunction

    function cfg_txn take_config(int lane, req_slot_t req, int cycle);
      cfg_txn cfg;
      int value;
      if (quiet_write != null)
        check_quiet(cycle, "configuration request ordered");
      cfg = new();
      cfg.kind = int'(req.kind);
      cfg.reg_num = int'(req.line[7:0]);
      cfg.wdata = req.line[39:8];
      cfg.src = int'(req.src);
      cfg.tag = int'(req.tag);
      cfg.lane = lane;
      cfg.ordered = cycle;
      last_config = cycle;
      cfg.exact = 1;
      cfg.r_old = reg_r;
      last_activity = cycle;
      if (cfg.kind == CFG_WR) begin
        case (cfg.reg_num)
          REG_MEM_STOP: begin
            reg_mem_stop = int'(cfg.wdata[4:0]);
            cfg.quiet = 1;
          end
          REG_R_CW: begin
            reg_r[CW] = int'(cfg.wdata[5:0]);
            cfg.quiet = 1;
          end
          REG_R_CCW: begin
            reg_r[CCW] = int'(cfg.wdata[5:0]);
            cfg.quiet = 1;
          end
          REG_HASH_SEL: begin
            reg_hash_sel = int'(cfg.wdata[0]);
            cfg.quiet = 1;
          end
          REG_ENTRY_LIMIT: begin
            value = int'(cfg.wdata);
            if (value >= 1 && value <= entries)
              reg_entry_limit = value;
          end
          REG_IDLE_DELAY: reg_idle_delay = int'(cfg.wdata[7:0]);
          REG_CLAIM_LIMIT: begin
            value = int'(cfg.wdata);
            if (value >= 1 && value <= ROTATION) begin
              claim_limit_before = reg_claim_limit;
              claim_limit_from = cycle + 3;
              reg_claim_limit = value;
            end
          end
          REG_ERROR_STATUS, REG_ORDERED_COUNT, REG_BOUNCED_COUNT: begin
            cfg.counter = cfg.reg_num;
            cfg.counter_clears = 1;
            cfg.exact = 0;
            if (cfg.reg_num == REG_ERROR_STATUS) begin
              clear_lo[2] = cycle - 10;
              clear_hi[2] = cycle + 2;
              clear_lo[3] = cycle - 10;
              clear_hi[3] = cycle + 2;
            end else begin
              clear_lo[cfg.reg_num - 8] = cycle - 4;
              clear_hi[cfg.reg_num - 8] = cycle + 2;
            end
          end
          default: ;
        endcase
      end else if (cfg.reg_num == REG_ERROR_STATUS || cfg.reg_num == REG_ORDERED_COUNT ||
                   cfg.reg_num == REG_BOUNCED_COUNT) begin
        cfg.counter = cfg.reg_num;
        cfg.exact = 0;
      end
      if (cfg.exact)
        cfg.value = register_value(cfg.reg_num);
      if (cfg.quiet) begin
        foreach (open_txns[i])
          if (!open_txns[i].complete)
            cfg.prior.push_back(open_txns[i]);
        quiet_write = cfg;
      end
      cfg_open.push_back(cfg);
      last_cfg = cfg;
      return cfg;
    endfunction

    function logic [31:0] register_value(int number);
      case (number)
        REG_ID: return id_value();
        REG_MEM_STOP: return 32'(reg_mem_stop);
        REG_R_CW: return 32'(reg_r[CW]);
        REG_R_CCW: return 32'(reg_r[CCW]);
        REG_HASH_SEL: return 32'(reg_hash_sel);
        REG_ENTRY_LIMIT: return 32'(reg_entry_limit);
        REG_IDLE_DELAY: return 32'(reg_idle_delay);
        REG_CLAIM_LIMIT: return 32'(reg_claim_limit);
        default: return 32'd0;
      endcase
    endfunction

    // a quiet write takes effect only with every entry free, the snoop queues empty and both
    // trains of the last snoops back
    // requests ordered after the write took effect may send snoops before its CFG_RSP leaves, so
    // only the requests ordered before it count
    function void check_quiet(int cycle, string what);
      int earliest;
      home_txn txn;
      earliest = -1000;
      foreach (quiet_write.prior[i]) begin
        txn = quiet_write.prior[i];
        if (!txn.complete) begin
          bench_log::fail($sformatf("%s while a quiet write of register %0d waits for %s", what,
                                    quiet_write.reg_num, txn.text()));
          return;
        end
        earliest = max_int(earliest, txn.lb);
        earliest = max_int(earliest, txn.snoop_out[CW] + quiet_write.r_old[CW]);
        earliest = max_int(earliest, txn.snoop_out[CCW] + quiet_write.r_old[CCW]);
      end
      if (cycle <= earliest)
        bench_log::fail($sformatf("%s in cycle %0d, before the quiet write of register %0d could take effect (%0d)",
                                  what, cycle, quiet_write.reg_num, earliest));
    endfunction

    function int max_int(int a, int b);
      return (a > b) ? a : b;
    endfunction

    // snoops

    function void snoop_out(int lane, req_slot_t snoop, int cycle);
      home_txn txn;
      home_txn previous;
      int other;
      int bank;
      int entry;
      int due;
      int in_lane;
      txn_fifo fifo;
      fifo = snoop_fifo[lane];
      if (fifo.items.size() == 0) begin
        bench_log::fail($sformatf("%s snoop with no request ordered: %s", lane_name(lane), req_text(snoop)));
        return;
      end
      txn = fifo.items.pop_front();
      other = 1 - lane;
      last_activity = cycle;
      last_snoop_out[lane] = cycle;
      if (int'(snoop.kind) != txn.kind + 7 || int'(snoop.src) != home ||
          int'(snoop.dest) != wrap(home + ((lane == CW) ? 11 : 12)) || snoop.line != txn.line ||
          snoop.attr != {3'b000, 8'(txn.req_tag), 5'(txn.requester)} || snoop.tag[7] != 1'b0)
        bench_log::fail($sformatf("%s snoop %s does not match %s", lane_name(lane), req_text(snoop), txn.text()));
      if (cycle < txn.ordered + 2)
        bench_log::fail($sformatf("%s snoop of %s left before it was ready", lane_name(lane), txn.text()));
      if (txn.snoop_out[other] < 0) begin
        bank = int'(snoop.tag[6:5]);
        entry = int'(snoop.tag[4:0]);
        txn.bank = bank;
        txn.entry = entry;
        txn.home_tag = snoop.tag;
        if (bank != bank_of(txn.line, txn.hash_sel))
          bench_log::fail($sformatf("%s went to bank %0d, hash gives %0d", txn.text(), bank,
                                    bank_of(txn.line, txn.hash_sel)));
        if (entry >= txn.entry_limit || entry >= entries)
          bench_log::fail($sformatf("%s took entry %0d with ENTRY_LIMIT %0d", txn.text(), entry, txn.entry_limit));
        previous = slot_txn[bank][entry];
        if (previous != null) begin
          if (!previous.complete)
            bench_log::fail($sformatf("%s reuses the entry of %s, which can still receive beats or trains or owes work",
                                      txn.text(), previous.text()));
          else if (txn.ordered <= previous.lb)
            bench_log::fail($sformatf("%s reuses the entry of %s, which retires no earlier than cycle %0d",
                                      txn.text(), previous.text(), previous.lb));
          if (previous.complete)
            previous.reused_at = txn.ordered;
          if (trace && previous.complete)
            $display("trace %0d: entry reused %0d cycles after %s could retire", cycle, txn.ordered - previous.lb,
                     kind_name(previous.kind));
        end
        for (int lower = 0; lower < entry; lower++) begin
          if (surely_free(slot_txn[bank][lower], txn.ordered))
            bench_log::fail($sformatf("%s took entry %0d while entry %0d was free", txn.text(), entry, lower));
          else if (surely_busy(slot_txn[bank][lower], txn.ordered))
            judged[0]++;
          else
            judged[1]++;
        end
        slot_txn[bank][entry] = txn;
      end else if (snoop.tag != txn.home_tag) begin
        bench_log::fail($sformatf("%s snoops carry tags %02h and %02h", txn.text(), txn.home_tag, snoop.tag));
      end
      txn.snoop_out[lane] = cycle;
      if (trace)
        $display("trace %0d: %s snoop of %s", cycle, lane_name(lane), txn.text());
      in_lane = other;
      due = cycle + txn.r_cycles[lane];
      if (train_due[in_lane].exists(due))
        bench_log::fail($sformatf("two trains due on the %s input in cycle %0d", lane_name(in_lane), due));
      train_due[in_lane][due] = txn;
    endfunction

    // Retire window. The specification gives an entry's earliest retire (lb) but no latest, so the
    // bench takes the bank to retire it within RETIRE_PIPE cycles of its last own condition or
    // CHAIN_STEP cycles of its predecessor's retire, once its younger requests of the line no
    // longer need it, and then a cycle later for every other entry of the bank that the bank may
    // retire first and every request that reaches the bank meanwhile. Before lb + 1 the entry is
    // surely busy for an ordering, from that bound + 3 on surely free, and in between not judged.
    localparam int RETIRE_PIPE = 6;
    localparam int CHAIN_STEP = 3;
    localparam int REDIRECT = 4;
    localparam int NEVER = 1 << 30;

    function bit closed(home_txn txn);
      return txn.kind == UPGRADE && txn.decided && txn.requester_code == CODE_SHARED;
    endfunction

    // The latest cycle in which the entry retires, from what is known up to cycle horizon, or NEVER
    // when that does not show it retired by then. Any cycle x with latest_retire(x) <= x bounds the
    // retire, and the least one is found by stepping up from the entry's own conditions. A bound
    // holds once shown, so it is kept; a failed search is kept for the rest of the cycle.
    function int retire_bound(home_txn txn, int horizon, int depth = 0);
      int bound;
      int next;
      if (txn == null)
        return -NEVER;
      if (txn.retire_by < NEVER)
        return txn.retire_by;
      if (!txn.complete || txn.bank < 0 || depth > 64)
        return NEVER;
      if (txn.unproven_cycle == now && horizon <= txn.unproven_horizon)
        return NEVER;
      bound = txn.own_lb;
      for (int round = 0; round < 200; round++) begin
        next = latest_retire(txn, bound, depth);
        if (next > horizon) begin
          txn.unproven_cycle = now;
          txn.unproven_horizon = horizon;
          return NEVER;
        end
        if (next <= bound)
          break;
        bound = next;
      end
      txn.retire_by = bound;
      return bound;
    endfunction

    // The entry retires by the returned cycle if it has not by limit; only events up to limit count.
    function int latest_retire(home_txn txn, int limit, int depth);
      int base;
      int bound;
      int others;
      int redirects;
      int arrivals;
      int rounds;
      home_txn older;
      home_txn younger;
      home_txn occupant;
      event_list list;
      base = txn.own_lb + RETIRE_PIPE;
      if (txn.cancelled || closed(txn))
        base += REDIRECT;

      // the bank links it behind the older request of its line that may still be live
      older = txn.prev;
      if (older != null)
        if (older.bank == txn.bank) begin
          bound = retire_bound(older, limit - CHAIN_STEP, depth + 1);
          if (bound == NEVER)
            return NEVER;
          if (bound >= txn.ordered)
            base = max_int(base, bound + CHAIN_STEP);
        end

      // a younger read may still take a line holder's line, and a younger holder may still
      // pass a read's search on to it
      rounds = 1;
      younger = last_of_line.exists(txn.line) ? last_of_line[txn.line] : null;
      while (younger != null && younger != txn) begin
        if (younger.ordered + 2 <= limit && bank_of(younger.line, younger.hash_sel) == txn.bank) begin
          if (younger.ordered + 2 >= txn.own_lb - CHAIN_STEP)
            rounds = 2;
          if (txn.kind == WR_BACK || txn.kind == UPGRADE) begin
            if (younger.kind == RD_SHARED || younger.kind == RD_OWN) begin
              if (younger.reply_seen < younger.reply_beats)
                return NEVER;
              base = max_int(base, younger.reply_last + RETIRE_PIPE);
            end else begin
              if (!younger.decided)
                return NEVER;
              base = max_int(base, max_int(younger.train_cycle[CW], younger.train_cycle[CCW]) + RETIRE_PIPE + REDIRECT);
            end
          end
        end
        younger = younger.prev;
      end

      // other entries that the bank may retire or redirect first, each once
      others = 0;
      redirects = 0;
      for (int entry = 0; entry < entries; entry++) begin
        occupant = slot_txn[txn.bank][entry];
        if (entry == txn.entry || occupant == null)
          continue;
        if (occupant.ordered >= base - RETIRE_PIPE - CHAIN_STEP) begin
          others++;
        end else if (occupant.complete && occupant.own_lb <= limit) begin
          if (retire_bound(occupant, base - RETIRE_PIPE, depth + 1) > base - RETIRE_PIPE) begin
            others++;
            if (occupant.cancelled || closed(occupant))
              redirects++;
          end
        end
      end

      // requests reaching the bank, each of which may cost a pick or a redirect cycle
      arrivals = 0;
      list = bank_orders[txn.bank];
      foreach (list.cycles[i])
        if (list.cycles[i] + 2 >= base - RETIRE_PIPE - CHAIN_STEP && list.cycles[i] + 2 <= limit)
          arrivals++;
      if (txn.cancelled || closed(txn))
        base += REDIRECT * redirects;
      return base + others * rounds + arrivals;
    endfunction

    // an entry that retires in cycle r can be ordered again from cycle r + 1, and surely from r + 3
    function bit surely_free(home_txn txn, int cycle);
      return retire_bound(txn, cycle - 3) <= cycle - 3;
    endfunction

    // an entry whose occupant retires no earlier than cycle lb cannot be ordered before lb + 1
    function bit surely_busy(home_txn txn, int cycle);
      if (txn == null)
        return 0;
      return !txn.complete || cycle <= txn.lb;
    endfunction

    // An entry of a request shows only with its snoops, so each request ordered for the bank whose
    // snoops have not left yet holds one of the entries that look free.
    function int unsnooped(int bank);
      int count;
      count = 0;
      foreach (open_txns[i])
        if (open_txns[i].bank < 0 && bank_of(open_txns[i].line, open_txns[i].hash_sel) == bank)
          count++;
      return count;
    endfunction

    function int possibly_free(int bank, int cycle);
      int free;
      free = 0;
      for (int entry = 0; entry < reg_entry_limit && entry < entries; entry++)
        if (!surely_busy(slot_txn[bank][entry], cycle))
          free++;
      return free - unsnooped(bank);
    endfunction

    function bit surely_eligible(int bank, int cycle);
      int free;
      if (quiet_write != null || snoop_fifo[0].items.size() > 6 || snoop_fifo[1].items.size() > 6 ||
          cycle < last_config + 3)
        return 0;
      free = 0;
      for (int entry = 0; entry < reg_entry_limit && entry < entries; entry++)
        if (surely_free(slot_txn[bank][entry], cycle))
          free++;
      return free > unsnooped(bank);
    endfunction

    // the limit in force in a cycle, the lower or the higher of the two while a write takes effect
    function int claim_limit(int cycle, bit higher);
      if (cycle >= claim_limit_from)
        return reg_claim_limit;
      if (higher)
        return max_int(reg_claim_limit, claim_limit_before);
      return (reg_claim_limit < claim_limit_before) ? reg_claim_limit : claim_limit_before;
    endfunction

    // R of the snoop at the head of a lane's queue
    function int head_r(int lane);
      txn_fifo fifo;
      fifo = snoop_fifo[lane];
      return (fifo.items.size() == 0) ? reg_r[lane] : fifo.items[0].r_cycles[lane];
    endfunction

    // the snoop of a request ordered in cycle n is ready from cycle n + 2 on
    function bit snoop_waiting(int lane, int cycle);
      home_txn head;
      txn_fifo fifo;
      fifo = snoop_fifo[lane];
      if (fifo.items.size() == 0)
        return 0;
      head = fifo.items[0];
      return head.ordered + 2 <= cycle;
    endfunction

    // trains

    function bit rsp_in(int lane, logic [23:0] value, int cycle);
      home_txn txn;
      int snoop_lane;
      if (!train_due[lane].exists(cycle))
        return 0;
      txn = train_due[lane][cycle];
      train_due[lane].delete(cycle);
      snoop_lane = 1 - lane;
      txn.train[snoop_lane] = value;
      txn.train_in[snoop_lane] = 1;
      txn.train_cycle[snoop_lane] = cycle;
      txn.last_in = max_int(txn.last_in, cycle);
      last_activity = cycle;
      for (int field = 0; field < 12; field++) begin
        if (code_at(value, field) == CODE_BAD)
          add_event(3, cycle + 1, txn.bank);
        if (txn.kind == WR_BACK && code_at(value, field) == CODE_OWNER &&
            field_stop(snoop_lane, field, home) != txn.requester)
          add_event(3, cycle + 1, txn.bank);
      end
      if (txn.train_in[CW] && txn.train_in[CCW])
        decide(txn, cycle);
      update_complete(txn, cycle);
      return 1;
    endfunction

    function int code_of(home_txn txn, int stop);
      int lane;
      int code;
      lane = reply_lane(stop, home);
      code = code_at(txn.train[lane], field_of(stop, home));
      return (code == CODE_BAD) ? CODE_NONE : code;
    endfunction

    function void decide(home_txn txn, int cycle);
      home_txn older;
      int owners;

      // the line holder that a younger write-back's or UPGRADE's search rests on stays until that
      // entry's trains are both in; one that may have retired before the younger one arrived is
      // left alone, and so is a cancelled one, whose search has moved on by now
      if (txn.kind == WR_BACK || txn.kind == UPGRADE) begin
        older = txn.pred;
        while (older != null) begin
          if (older.complete && older.complete_cycle <= txn.ordered + 3 && older.lb <= txn.ordered + 3)
            break;
          if (older.kind == RD_SHARED || (older.decided && older.cancelled)) begin
            older = older.pred;
          end else begin
            if (older.kind == WR_BACK || (older.kind == UPGRADE && !closed(older))) begin
              older.held_until = max_int(older.held_until, cycle + 1);
              if (older.complete)
                raise_bound(older, cycle + 1);
            end
            break;
          end
        end
      end

      owners = 0;
      for (int stop = 0; stop < STOPS; stop++)
        if (code_of(txn, stop) == CODE_OWNER)
          owners++;
      txn.owner_named = owners > 0 && txn.kind != WR_BACK;
      if (owners > 1 && txn.kind != WR_BACK)
        add_event(3, cycle + 1, txn.bank);
      txn.requester_code = code_of(txn, txn.requester);
      txn.decided = 1;
      case (txn.kind)
        // an UPGRADE whose requester lost its copy gets RETRY, and a named owner's line goes to memory
        UPGRADE: begin
          if (txn.requester_code != CODE_SHARED) begin
            txn.reply_kind = RETRY;
            txn.reply_beats = 1;
            txn.writes_memory = txn.owner_named;
            txn.cancelled = !txn.owner_named;
          end else if (txn.owner_named) begin
            txn.reply_kind = DATA_OWN;
            txn.reply_beats = 2;
          end else begin
            txn.reply_kind = COMPLETE;
            txn.reply_beats = 1;
          end
        end
        WR_BACK: begin
          txn.cancelled = txn.requester_code != CODE_OWNER;
          txn.writes_memory = !txn.cancelled;
        end
        default: ;
      endcase
    endfunction

    // beats into the home

    function void beat_in(data_header_t header, logic [255:0] data, int cycle);
      home_txn txn;
      int beat;
      last_activity = cycle;
      txn = slot_txn[header.tag[6:5]][header.tag[4:0]];
      beat = int'(header.beat);
      if (header.tag[7] || txn == null) begin
        add_event(2, cycle + 1, int'(header.tag[6:5]));
        return;
      end
      if (txn.complete) begin
        if (cycle > txn.complete_cycle + 64 && cycle > txn.lb + 64)
          add_event(2, cycle + 1, int'(header.tag[6:5]));
        else
          bench_log::fail($sformatf("bench sent %s for %s, which may or may not have retired",
                                    beat_text(header), txn.text()));
        return;
      end
      txn.last_in = max_int(txn.last_in, cycle);
      txn.arrivals = {txn.arrivals, (header.kind == MEM_DATA) ? "M" : (header.kind == OWNER_DATA) ? "O" : "W",
                      header.beat ? "1" : "0"};
      case (int'(header.kind))
        MEM_DATA: begin
          if (txn.kind == RD_SHARED || txn.kind == RD_OWN) begin
            if (txn.mem_in[beat])
              bench_log::fail($sformatf("bench sent a second memory beat %0d for %s", beat, txn.text()));
            txn.mem_in[beat] = 1;
            txn.mem_beat[beat] = data;
            txn.mem_last = cycle;
          end else begin
            add_event(3, cycle + 1, txn.bank);
          end
        end
        // only the writer answers a write-back's snoop OWNER, so an owner's beat for one is an error
        OWNER_DATA: begin
          if (txn.kind == WR_BACK || (txn.kind == UPGRADE && txn.decided && txn.cancelled)) begin
            add_event(3, cycle + 1, txn.bank);
          end else begin
            if (txn.own_in[beat])
              bench_log::fail($sformatf("bench sent a second owner beat %0d for %s", beat, txn.text()));
            txn.own_in[beat] = 1;
            txn.own_beat[beat] = data;
            txn.own_last = cycle;
          end
        end
        default: begin
          if (txn.kind != WR_BACK || (txn.decided && txn.cancelled)) begin
            add_event(3, cycle + 1, txn.bank);
          end else begin
            txn.wb_in[beat] = 1;
            txn.wb_beat[beat] = data;
            txn.wb_last = cycle;
          end
        end
      endcase
      update_complete(txn, cycle);
    endfunction

    // beats out of the home

    // A read counts as replied with a line once its reply is loaded with it, which the ports do not
    // show. It can have been loaded with a write-back's line before the cancel only if it reached
    // the bank, with the line buffered, no later than the cancelling train. The train's way to the
    // bank is not specified, so one cycle more is allowed. An RD_OWN also needs both of its own
    // trains in before then.
    function bit taken_before_cancel(home_txn read, home_txn writer);
      int cancel;
      cancel = max_int(writer.train_cycle[CW], writer.train_cycle[CCW]);
      if (max_int(read.presented, writer.wb_last) > cancel + 1)
        return 0;
      if (read.kind == RD_OWN && max_int(read.train_cycle[CW], read.train_cycle[CCW]) >= cancel)
        return 0;
      return 1;
    endfunction

    // The chain search of a read, from its predecessor towards older entries: RD_SHARED passes,
    // RD_OWN and an UPGRADE that kept its copy end it, a write-back or UPGRADE holding a line gives
    // it, a cancelled one passes. An entry that has retired passes on what it held, because
    // memory then holds the same line. A read that may have been loaded with a cancelled
    // write-back's line keeps it when its first beat carries it.
    function bit predict_read(home_txn txn, output logic [255:0] data [2], input logic [255:0] offered);
      home_txn older;
      older = txn.prev;
      while (older != null) begin
        if (older.kind == RD_SHARED) begin
          older = older.prev;
        end else if (older.kind == RD_OWN) begin
          break;
        end else if (older.kind == WR_BACK && older.wb_in[0] && older.wb_in[1] && !(older.decided && older.cancelled)) begin
          data = older.wb_beat;
          txn.buffered = 1;
          txn.holder = older;
          break;
        end else if (older.kind == WR_BACK && older.wb_in[0] && older.wb_in[1] && taken_before_cancel(txn, older) &&
                     offered == older.wb_beat[0]) begin
          data = older.wb_beat;
          txn.buffered = 1;
          txn.holder = older;
          txn.withdrawn = 1;
          break;
        end else if (!older.decided) begin
          bench_log::fail($sformatf("%s replied while its search rested on the open %s", txn.text(), older.text()));
          return 0;
        end else if (older.cancelled) begin
          older = older.prev;
        end else if (older.kind == UPGRADE && !older.writes_memory) begin
          break;
        end else begin
          if (older.kind == WR_BACK || !(older.own_in[0] && older.own_in[1])) begin
            bench_log::fail($sformatf("%s replied before the line of %s was in", txn.text(), older.text()));
            return 0;
          end
          data = older.own_beat;
          txn.buffered = 1;
          txn.holder = older;
          break;
        end
      end
      // a buffered RD_OWN grants a write only once its trains show every other copy gone
      if (!txn.decided && !(txn.buffered && txn.kind == RD_SHARED)) begin
        bench_log::fail($sformatf("%s replied before both trains were in", txn.text()));
        return 0;
      end
      if (txn.buffered)
        return 1;
      if (txn.owner_named) begin
        if (!(txn.own_in[0] && txn.own_in[1])) begin
          bench_log::fail($sformatf("%s replied before the owner's beats were in", txn.text()));
          return 0;
        end
        data = txn.own_beat;
        return 1;
      end
      if (!(txn.mem_in[0] && txn.mem_in[1])) begin
        bench_log::fail($sformatf("%s replied before memory's beats were in", txn.text()));
        return 0;
      end
      data = txn.mem_beat;
      return 1;
    endfunction

    function void check_after_predecessor(home_txn txn, int cycle, string what);
      if (txn.pred == null || txn.buffered)
        return;
      if (!txn.pred.complete)
        bench_log::fail($sformatf("%s of %s left before its predecessor %s could retire", what, txn.text(),
                                  txn.pred.text()));
      else if (cycle <= txn.pred.lb)
        bench_log::fail($sformatf("%s of %s left in cycle %0d, predecessor %s retires no earlier than %0d", what,
                                  txn.text(), cycle, txn.pred.text(), txn.pred.lb));
    endfunction

    function int reply_out(int lane, data_header_t header, logic [255:0] data, int cycle);
      home_txn txn;
      int key;
      int beat;
      logic [255:0] expected [2];
      last_activity = cycle;
      key = int'(header.dest) * 256 + int'(header.tag);
      if (!reply_map.exists(key)) begin
        bench_log::fail($sformatf("%s reply with no request: %s", lane_name(lane), beat_text(header)));
        return -1;
      end
      txn = reply_map[key];
      if (trace)
        $display("trace %0d: %s lane reply %s for %s", cycle, lane_name(lane), beat_text(header), txn.text());
      if (txn.reply_seen == 0) begin
        txn.reply_first = cycle;
        if (txn.kind == UPGRADE) begin
          if (!txn.decided) begin
            bench_log::fail($sformatf("%s replied before both trains were in", txn.text()));
            txn.reply_kind = int'(header.kind);
            txn.reply_beats = (txn.reply_kind == DATA_OWN) ? 2 : 1;
          end
          if (txn.reply_kind == DATA_OWN) begin
            if (!(txn.own_in[0] && txn.own_in[1]))
              bench_log::fail($sformatf("%s replied before the owner's beats were in", txn.text()));
            txn.expect_data = txn.own_beat;
          end else begin
            txn.expect_data = '{256'd0, 256'd0};
          end
        end else if (predict_read(txn, expected, data)) begin
          txn.expect_data = expected;

          // the search walks past retired entries too, whose line memory then holds; a holder
          // that could not retire before the read arrived was linked and must stay, and so must a
          // cancelled one, whose line memory never got
          if (txn.holder != null)
            if (txn.holder.complete && txn.holder.own_lb <= txn.ordered + 3 && !txn.withdrawn)
              txn.holder = null;
          if (txn.holder != null && txn.withdrawn) begin
            txn.second_read_from = earliest_second_read(txn, lane);
            if (txn.holder.reused_at >= 0 && txn.holder.reused_at <= txn.second_read_from) begin
              bench_log::fail($sformatf("%s took the line of %s, whose entry was ordered again in cycle %0d, before the bank could have read the second beat (cycle %0d at the earliest)",
                                        txn.text(), txn.holder.text(), txn.holder.reused_at, txn.second_read_from));
              txn.holder = null;
            end else begin
              txn.holder.last_reader = max_int(txn.holder.last_reader, txn.second_read_from);
              if (txn.holder.complete)
                raise_bound(txn.holder, txn.second_read_from);
            end
          end else if (txn.holder != null && txn.holder.reused_at >= 0) begin
            bench_log::fail($sformatf("%s took the line of %s after its entry was ordered again in cycle %0d",
                                      txn.text(), txn.holder.text(), txn.holder.reused_at));
            txn.holder = null;
          end
        end else begin
          txn.expect_data = '{data, data};
        end
        check_after_predecessor(txn, cycle, "reply");
      end
      beat = txn.reply_seen;
      if (txn.reply_kind < 0 || beat >= txn.reply_beats) begin
        bench_log::fail($sformatf("extra reply beat %s for %s", beat_text(header), txn.text()));
        return txn.bank;
      end
      if (int'(header.kind) != txn.reply_kind || int'(header.beat) != beat || int'(header.src) != home ||
          lane != reply_lane(txn.requester, home))
        bench_log::fail($sformatf("%s reply %s, expected %s beat %0d in the %s lane", txn.text(),
                                  beat_text(header), beat_kind_name(txn.reply_kind), beat,
                                  lane_name(reply_lane(txn.requester, home))));
      else if (data != txn.expect_data[beat])
        bench_log::fail($sformatf("%s reply beat %0d carries wrong data", txn.text(), beat));
      txn.reply_seen++;

      // a line holder stays until every read that takes its line has replied, and a cancelled
      // one only until the bank has read the second beat of the read's reply
      if (txn.reply_seen == txn.reply_beats && txn.holder != null && !txn.withdrawn)
        if (txn.holder.reused_at >= 0)
          bench_log::fail($sformatf("%s sent its last beat after the entry of %s, whose line it took, was ordered again in cycle %0d",
                                    txn.text(), txn.holder.text(), txn.holder.reused_at));
      if (txn.reply_seen == txn.reply_beats && txn.holder != null && !txn.withdrawn) begin
        txn.holder.last_reader = max_int(txn.holder.last_reader, cycle);
        if (txn.holder.complete)
          raise_bound(txn.holder, cycle);
      end
      if (txn.reply_seen == txn.reply_beats) begin
        txn.reply_last = cycle;
        if (txn.buffered && txn.pred != null)
          buffered_latency.push_back(cycle - (txn.presented + 1));
      end
      update_complete(txn, cycle);
      return txn.bank;
    endfunction

    function void beat_out(int bank, int lane, int cycle);
      bank_beats_out[bank][lane][1] = bank_beats_out[bank][lane][0];
      bank_beats_out[bank][lane][0] = cycle;
    endfunction

    // The earliest cycle in which the bank can have read the second beat of a read's reply, which
    // the ports do not show. The first beat is read after the read has reached the bank and the
    // line is in. A beat on the ring output in cycle c was taken in cycle c - 1, the beats of one
    // lane leave in the order read, and no beat is read while two earlier beats of its lane wait.
    // The first beat is therefore read no earlier than the cycle in which the lane took the beat
    // two ahead of it, and the second no earlier than the one in which it took the beat just ahead.
    function int earliest_second_read(home_txn read, int lane);
      int first;
      first = max_int(read.ordered + 3, read.holder.wb_last + 3);
      first = max_int(first, bank_beats_out[read.bank][lane][1] - 1);
      return max_int(first + 1, bank_beats_out[read.bank][lane][0] - 1);
    endfunction

    // a holder that retires later holds back its complete successors, which retire after it
    function void raise_bound(home_txn txn, int bound);
      while (txn != null && txn.complete && bound > txn.lb) begin
        txn.lb = bound;
        max_lb = max_int(max_lb, bound);
        txn = txn.succ;
        bound++;
      end
    endfunction

    function int memory_write_out(int lane, data_header_t header, logic [255:0] data, int cycle);
      home_txn txn;
      int beat;
      bit matched;
      last_activity = cycle;
      txn = slot_txn[header.tag[6:5]][header.tag[4:0]];
      if (trace)
        $display("trace %0d: %s lane %s", cycle, lane_name(lane), beat_text(header));
      matched = 0;
      if (!header.tag[7] && txn != null)
        matched = (txn.kind == WR_BACK || txn.kind == UPGRADE) && txn.home_tag == header.tag;
      if (!matched) begin
        bench_log::fail($sformatf("%s MEM_WRITE for no write-back: %s", lane_name(lane), beat_text(header)));
        return int'(header.tag[6:5]);
      end
      beat = txn.mw_seen;
      if (!txn.decided || !txn.writes_memory || (txn.kind == WR_BACK && !(txn.wb_in[0] && txn.wb_in[1])) ||
          (txn.kind == UPGRADE && !(txn.own_in[0] && txn.own_in[1]))) begin
        bench_log::fail($sformatf("%s wrote memory before its trains and beats allowed it", txn.text()));
        return int'(header.tag[6:5]);
      end

      // the RETRY of an UPGRADE goes ahead of its memory write
      if (txn.kind == UPGRADE && txn.reply_seen < txn.reply_beats)
        bench_log::fail($sformatf("%s wrote memory before its RETRY", txn.text()));
      if (beat == 0)
        check_after_predecessor(txn, cycle, "memory write");
      if (beat >= 2) begin
        bench_log::fail($sformatf("extra MEM_WRITE beat for %s", txn.text()));
        return int'(header.tag[6:5]);
      end
      if (int'(header.dest) != txn.mem_stop || int'(header.src) != home || int'(header.beat) != beat ||
          lane != reply_lane(txn.mem_stop, home))
        bench_log::fail($sformatf("%s MEM_WRITE %s in the %s lane, expected beat %0d to stop %0d", txn.text(),
                                  beat_text(header), lane_name(lane), beat, txn.mem_stop));
      else if (data != ((txn.kind == WR_BACK) ? txn.wb_beat[beat] : txn.own_beat[beat]))
        bench_log::fail($sformatf("%s MEM_WRITE beat %0d carries wrong data", txn.text(), beat));
      txn.mw_seen++;
      if (txn.mw_seen == 1)
        txn.mw_first = cycle;
      if (txn.mw_seen == 2)
        txn.mw_last = cycle;
      update_complete(txn, cycle);
      return int'(header.tag[6:5]);
    endfunction

    function void cfg_rsp_out(int lane, req_slot_t rsp, int cycle);
      cfg_txn cfg;
      int index;
      logic [31:0] value;
      index = -1;
      last_activity = cycle;
      foreach (cfg_open[i])
        if (cfg_open[i].src == int'(rsp.dest) && cfg_open[i].tag == int'(rsp.tag)) begin
          index = i;
          break;
        end
      if (index < 0) begin
        bench_log::fail($sformatf("%s CFG_RSP with no request: %s", lane_name(lane), req_text(rsp)));
        return;
      end
      cfg = cfg_open[index];
      cfg_open.delete(index);
      value = rsp.line[39:8];
      if (lane != cfg.lane || int'(rsp.src) != home || int'(rsp.line[7:0]) != cfg.reg_num || rsp.attr != 16'd0)
        bench_log::fail($sformatf("CFG_RSP %s in the %s lane does not match the request in the %s lane",
                                  req_text(rsp), lane_name(lane), lane_name(cfg.lane)));
      if (cfg.reg_num == REG_ID && !entries_known) begin
        entries = int'(value[13:8]);
        entries_known = 1;
        if (entries < 24 || entries > 32)
          bench_log::fail($sformatf("ID reads ENTRIES %0d, outside 24 to 32", entries));
        if (reg_entry_limit > entries || reg_entry_limit == 32)
          reg_entry_limit = entries;
        cfg.value = id_value();
      end
      if (cfg.exact) begin
        if (value != cfg.value)
          bench_log::fail($sformatf("CFG_RSP of register %0d reads %08h, expected %08h", cfg.reg_num, value,
                                    cfg.value));
      end else begin
        check_counter(cfg, value, cycle);
      end
      if (cfg.quiet) begin
        check_quiet(cycle, $sformatf("CFG_RSP of register %0d", cfg.reg_num));
        quiet_write = null;
      end
      cfg.result = value;
      cfg.rsp_cycle = cycle;
      cfg.done = 1;
    endfunction

    function void counter_range(int which, int from_cycle, int to_cycle, int lag, output int low, output int high);
      low = count_events(which, clear_hi[which] + 1, from_cycle - 1 - lag);
      high = count_events(which, clear_lo[which], to_cycle);
    endfunction

    function void check_counter(cfg_txn cfg, logic [31:0] value, int cycle);
      int low;
      int high;
      int low2;
      int high2;
      if (cfg.counter_clears) begin
        if (cfg.reg_num == REG_ERROR_STATUS) begin
          if (value[15:8] > 8'(count_events(3, cfg.ordered - 10, cycle)) ||
              value[7:0] > 8'(count_events(2, cfg.ordered - 10, cycle)))
            bench_log::fail($sformatf("ERROR_STATUS after a clear reads %04h", value[15:0]));
        end else if (int'(value) > count_events(cfg.reg_num - 8, cfg.ordered - 4, cycle)) begin
          bench_log::fail($sformatf("register %0d after a clear reads %0d", cfg.reg_num, value));
        end
        return;
      end
      if (cfg.reg_num == REG_ERROR_STATUS) begin
        counter_range(2, cfg.ordered, cycle, 10, low, high);
        counter_range(3, cfg.ordered, cycle, 10, low2, high2);
        if (value[31:16] != 0 || int'(value[7:0]) < saturate(low) || int'(value[7:0]) > saturate(high) ||
            int'(value[15:8]) < saturate(low2) || int'(value[15:8]) > saturate(high2))
          bench_log::fail($sformatf("ERROR_STATUS reads stray %0d protocol %0d, expected %0d to %0d and %0d to %0d",
                                    value[7:0], value[15:8], saturate(low), saturate(high), saturate(low2),
                                    saturate(high2)));
      end else begin
        counter_range(cfg.reg_num - 8, cfg.ordered, cycle, 4, low, high);
        if (int'(value) < low || int'(value) > high)
          bench_log::fail($sformatf("register %0d reads %0d, expected %0d to %0d", cfg.reg_num, value, low, high));
      end
    endfunction

    function int saturate(int count);
      return (count > 255) ? 255 : count;
    endfunction

    // retire bounds seen at the ports

    function void update_complete(home_txn txn, int cycle);
      int bound;
      if (txn.complete || !(txn.train_in[CW] && txn.train_in[CCW]))
        return;
      if ((txn.kind == RD_SHARED || txn.kind == RD_OWN) && !(txn.mem_in[0] && txn.mem_in[1]))
        return;
      if (txn.owner_named && !(txn.own_in[0] && txn.own_in[1]))
        return;
      if (txn.kind == WR_BACK && !txn.cancelled && !(txn.wb_in[0] && txn.wb_in[1]))
        return;
      if (txn.writes_memory && txn.mw_seen < 2)
        return;
      if (txn.reply_seen < txn.reply_beats)
        return;
      if (!txn.link_checked)
        return;
      if (txn.pred != null)
        if (!txn.pred.complete)
          return;
      bound = max_int(txn.train_cycle[CW], txn.train_cycle[CCW]) + 1;
      bound = max_int(bound, txn.last_in + 1);
      bound = max_int(bound, txn.reply_last);
      if (txn.mw_last >= 0)
        bound = max_int(bound, txn.mw_last + 3);
      txn.own_lb = bound;
      bound = max_int(bound, txn.last_reader);
      bound = max_int(bound, txn.held_until);
      if (txn.pred != null)
        bound = max_int(bound, txn.pred.lb + 1);
      txn.lb = bound;

      // A writer that sent its beats and then answered other than OWNER broke rule S3. The bank
      // retires the entry after the cycle in which it takes the last train, so this error is never
      // merged with the errors of that train (code 3 in the writer's field).
      if (txn.kind == WR_BACK && txn.cancelled && (txn.wb_in[0] || txn.wb_in[1]))
        add_event(3, max_int(bound, max_int(txn.train_cycle[CW], txn.train_cycle[CCW]) + 2), txn.bank);
      if (trace)
        $display("trace %0d: life %0d reply %0d of %s", cycle, bound - txn.ordered,
                 (txn.reply_last >= 0) ? txn.reply_last - txn.ordered : -1, kind_name(txn.kind));
      txn.complete = 1;
      txn.complete_cycle = cycle;
      max_lb = max_int(max_lb, bound);
      if (keep_log)
        finished_log.push_back(txn);
      if (txn.succ != null)
        update_complete(txn.succ, cycle);
    endfunction

    function void tick(int cycle);
      home_txn txn;
      home_txn older;
      int kept;
      kept = 0;
      now = cycle + 1;
      foreach (open_txns[i]) begin
        txn = open_txns[i];
        if (!txn.link_checked && cycle >= txn.ordered + 4 && txn.bank >= 0) begin
          older = txn.prev;
          if (older != null) begin
            if (older.bank == txn.bank && (!older.complete || older.lb > txn.ordered + 3)) begin
              txn.pred = older;
              older.succ = txn;
            end
          end
          txn.link_checked = 1;
          update_complete(txn, cycle);
        end
        if (stuck_checks && !txn.complete && !txn.stuck_reported && cycle > txn.ordered + 3000) begin
          txn.stuck_reported = 1;
          bench_log::fail($sformatf("%s still open after 3000 cycles: trains %0d%0d mem %0d%0d owner %0d%0d wb %0d%0d reply %0d/%0d mw %0d",
                                    txn.text(), txn.train_in[0], txn.train_in[1], txn.mem_in[0], txn.mem_in[1],
                                    txn.own_in[0], txn.own_in[1], txn.wb_in[0], txn.wb_in[1], txn.reply_seen,
                                    txn.reply_beats, txn.mw_seen));
        end
      end
      if (cycle % 64 == 0) begin
        for (int bank = 0; bank < 4; bank++) begin
          event_list list;
          list = bank_orders[bank];
          while (list.cycles.size() != 0 && list.cycles[0] < cycle - 1000)
            void'(list.cycles.pop_front());
        end
        foreach (open_txns[i])
          if (!open_txns[i].complete || cycle < open_txns[i].complete_cycle + 200)
            open_txns[kept++] = open_txns[i];
        while (open_txns.size() > kept)
          void'(open_txns.pop_back());
      end
    endfunction

    // cycle by which every input that the first beat of a transaction's work needs was in, or -1
    function int inputs_done(home_txn txn);
      int ready;
      if (!(txn.train_in[CW] && txn.train_in[CCW]))
        return -1;
      ready = max_int(txn.train_cycle[CW], txn.train_cycle[CCW]);
      if (txn.kind == WR_BACK) begin
        if (txn.cancelled || !(txn.wb_in[0] && txn.wb_in[1]))
          return -1;
        ready = max_int(ready, txn.wb_last);
      end else if (txn.owner_named) begin
        if (!(txn.own_in[0] && txn.own_in[1]))
          return -1;
        ready = max_int(ready, txn.own_last);
      end else if (txn.kind != UPGRADE) begin
        if (!(txn.mem_in[0] && txn.mem_in[1]))
          return -1;
        ready = max_int(ready, txn.mem_last);
      end
      if (txn.pred != null && !txn.buffered) begin
        if (!txn.pred.complete)
          return -1;
        ready = max_int(ready, txn.pred.lb);
      end
      return ready;
    endfunction

    // empty data slots that a bank with an overdue beat for that lane could have filled
    function void slot_account(int c, int lag, bit usable [2], bit second_only [2], bit sent [4]);
      bit owed [4][2];
      home_txn txn;
      int ready;
      int lane;
      int first;
      foreach (owed[b, l])
        owed[b][l] = 0;
      foreach (open_txns[i]) begin
        txn = open_txns[i];
        if (txn.complete || txn.bank < 0)
          continue;
        if (txn.kind == WR_BACK) begin
          lane = reply_lane(txn.mem_stop, home);
          first = txn.mw_first;
          if (txn.mw_seen >= 2)
            continue;
        end else begin
          lane = reply_lane(txn.requester, home);
          first = txn.reply_first;
          if (txn.reply_kind < 0 || txn.reply_seen >= txn.reply_beats)
            continue;
        end
        ready = inputs_done(txn);
        if (first >= 0 || (ready >= 0 && c >= ready + lag))
          owed[txn.bank][lane] = 1;
      end
      for (int l = 0; l < 2; l++) begin
        bit missed;
        bit idle;
        if (!usable[l])
          continue;
        slot_offered[l]++;
        missed = 0;
        idle = 0;
        for (int b = 0; b < 4; b++) begin
          if (second_only[l] && ((l == CW) ? (b % 2 == 0) : (b % 2 == 1)))
            continue;
          if (owed[b][l]) begin
            missed = 1;
            if (!sent[b])
              idle = 1;
          end
        end
        slot_missed[l] += missed;
        slot_missed_idle[l] += idle;
      end
    endfunction

    function int first_out(home_txn txn);
      return (txn.kind == WR_BACK) ? txn.mw_first : txn.reply_first;
    endfunction

    function int last_out(home_txn txn);
      return (txn.kind == WR_BACK) ? txn.mw_last : txn.reply_last;
    endfunction

    // a bank's beats leave one at a time: the gap from the last beat of one reply to the first
    // beat of the next, counted only where the next one's inputs were in before the first left
    function void service_report(int bank, int from_cycle, int to_cycle);
      home_txn done[$];
      home_txn txn;
      int gaps;
      int least;
      int total;
      int beats;
      foreach (finished_log[i]) begin
        txn = finished_log[i];
        if (txn.bank != bank || first_out(txn) < from_cycle || first_out(txn) >= to_cycle)
          continue;
        done.push_back(txn);
      end
      done.sort() with (first_out(item));
      gaps = 0;
      least = 1000;
      total = 0;
      beats = 0;
      foreach (done[i]) begin
        beats += (done[i].kind == WR_BACK || done[i].reply_kind <= DATA_OWN) ? 2 : 1;
        if (i == 0 || inputs_done(done[i]) >= first_out(done[i - 1]))
          continue;
        gaps++;
        total += first_out(done[i]) - last_out(done[i - 1]);
        if (first_out(done[i]) - last_out(done[i - 1]) < least)
          least = first_out(done[i]) - last_out(done[i - 1]);
      end
      $display("note bank %0d sent %0d replies and memory writes (%0d beats); between two waiting ones %0d times, mean gap %0.1f, least %0d",
               bank, done.size(), beats, gaps, (gaps == 0) ? 0.0 : real'(total) / gaps, least);
    endfunction

    // where the time of the requests ordered in a window goes, by kind, counted from the
    // ordering cycle: snoops out, trains in, inputs complete (with the predecessor's earliest
    // retire), first and last beat out, earliest retire, and the next ordering into the entry
    function void timing_report(int from_cycle, int to_cycle);
      string names[4];
      real total[4][9];
      int count[4];
      int reused[4];
      home_txn txn;
      event_list list;
      int k;
      int ready;
      int first;
      int last;
      int shortest[4];
      int held[4];
      int passed;
      names = '{"RD_SHARED", "RD_OWN", "UPGRADE", "WR_BACK"};
      foreach (total[i, j])
        total[i][j] = 0.0;
      count = '{0, 0, 0, 0};
      reused = '{0, 0, 0, 0};
      shortest = '{1000, 1000, 1000, 1000};
      held = '{0, 0, 0, 0};
      foreach (finished_log[i]) begin
        txn = finished_log[i];
        if (txn.ordered < from_cycle || txn.ordered >= to_cycle || (txn.kind == WR_BACK && txn.cancelled))
          continue;
        k = txn.kind - 1;
        ready = inputs_done(txn);
        first = first_out(txn);
        last = last_out(txn);
        count[k]++;
        if (first - ready < shortest[k])
          shortest[k] = first - ready;
        total[k][0] += max_int(txn.snoop_out[CW], txn.snoop_out[CCW]) - txn.ordered;
        total[k][1] += max_int(txn.train_cycle[CW], txn.train_cycle[CCW]) - txn.ordered;
        total[k][2] += ready - txn.ordered;
        total[k][3] += first - txn.ordered;
        total[k][4] += last - txn.ordered;
        total[k][5] += txn.lb - txn.ordered;
        if (txn.reused_at >= 0) begin
          reused[k]++;
          total[k][6] += txn.reused_at - txn.lb;
          total[k][7] += txn.reused_at - txn.ordered;

          // a candidate for the bank passing after the credit could have returned shows that
          // the entry had not retired two cycles before
          list = bank_bounces[txn.bank];
          passed = -1;
          foreach (list.cycles[j])
            if (list.cycles[j] >= txn.lb + 2 && list.cycles[j] < txn.reused_at)
              passed = list.cycles[j];
          if (passed >= 0) begin
            held[k]++;
            total[k][8] += passed - 1 - txn.lb;
          end
        end
      end
      $display("note timing by kind, mean cycles after ordering: count, snoops out, trains in, inputs complete, first beat out, last beat out, earliest retire, reordered (reuses)");
      for (int i = 0; i < 4; i++) begin
        if (count[i] == 0)
          continue;
        $display("note timing %-9s %4d %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f (%0d)", names[i], count[i],
                 total[i][0] / count[i], total[i][1] / count[i], total[i][2] / count[i], total[i][3] / count[i],
                 total[i][4] / count[i], total[i][5] / count[i],
                 (reused[i] == 0) ? 0.0 : total[i][7] / reused[i], reused[i]);
        $display("note timing %-9s inputs to first beat %5.1f (least %0d), first to last beat %5.1f, earliest retire to reorder %5.1f",
                 names[i], (total[i][3] - total[i][2]) / count[i], shortest[i], (total[i][4] - total[i][3]) / count[i],
                 (reused[i] == 0) ? 0.0 : total[i][6] / reused[i]);
        $display("note timing %-9s held past its earliest retire at least %5.1f, where a passing candidate shows it (%0d)",
                 names[i], (held[i] == 0) ? 0.0 : total[i][8] / held[i], held[i]);
      end
      for (int bank = 0; bank < 4; bank++) begin
        list = bank_bounces[bank];
        k = 0;
        foreach (list.cycles[i])
          if (list.cycles[i] >= from_cycle && list.cycles[i] < to_cycle)
            k++;
        $display("note bank %0d bounced %0d candidates in the window", bank, k);
      end
      for (int bank = 0; bank < 4; bank++)
        service_report(bank, from_cycle, to_cycle);
      for (int l = 0; l < 2; l++)
        $display("note %s lane: %0d data slots left empty, %0d of them with a beat overdue for it, %0d with its bank sending nothing",
                 lane_name(l), slot_offered[l], slot_missed[l], slot_missed_idle[l]);
    endfunction

    // what must still happen before the run may end
    function string outstanding();
      foreach (open_txns[i])
        if (!open_txns[i].complete)
          return open_txns[i].text();
      if (cfg_open.size() != 0)
        return $sformatf("configuration request for register %0d", cfg_open[0].reg_num);
      return "";
    endfunction

  endclass

endpackage

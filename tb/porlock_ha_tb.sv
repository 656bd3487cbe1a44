`timescale 1ns / 1ps

module porlock_ha_tb;
  import ha_bench_pkg::*;
  import ha_home_model_pkg::*;
  import ha_ring_pkg::*;

  localparam int RESET_CYCLES = 320;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] stop_id = 5'd0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_out;
  logic pwr_idle;
  slot_t in_slot [2];
  slot_t out_slot [2];
  logic [79:0] cw_out_req;
  logic [23:0] cw_out_rsp;
  logic [5:0] cw_out_claim;
  logic [255:0] cw_out_data;
  logic [22:0] cw_out_dhdr;
  logic [79:0] ccw_out_req;
  logic [23:0] ccw_out_rsp;
  logic [5:0] ccw_out_claim;
  logic [255:0] ccw_out_data;
  logic [22:0] ccw_out_dhdr;

  porlock_ha dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .stop_id         (stop_id),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (10'd0),
    .scan_out        (scan_out),
    .pwr_idle        (pwr_idle),
    .ring_cw_in_req  (in_slot[CW].req),
    .ring_cw_in_rsp  (in_slot[CW].rsp),
    .ring_cw_in_rsp_claim(in_slot[CW].claim),
    .ring_cw_in_data (in_slot[CW].data),
    .ring_cw_in_dhdr (in_slot[CW].dhdr),
    .ring_cw_out_req (cw_out_req),
    .ring_cw_out_rsp (cw_out_rsp),
    .ring_cw_out_rsp_claim(cw_out_claim),
    .ring_cw_out_data(cw_out_data),
    .ring_cw_out_dhdr(cw_out_dhdr),
    .ring_ccw_in_req (in_slot[CCW].req),
    .ring_ccw_in_rsp (in_slot[CCW].rsp),
    .ring_ccw_in_rsp_claim(in_slot[CCW].claim),
    .ring_ccw_in_data(in_slot[CCW].data),
    .ring_ccw_in_dhdr(in_slot[CCW].dhdr),
    .ring_ccw_out_req (ccw_out_req),
    .ring_ccw_out_rsp (ccw_out_rsp),
    .ring_ccw_out_rsp_claim(ccw_out_claim),
    .ring_ccw_out_data(ccw_out_data),
    .ring_ccw_out_dhdr(ccw_out_dhdr)
  );

  string test_name;
  int seed = 1;
  int home = 0;
  int cfg_stop = 0;
  int watchdog_cycles = 40000;
  real period_ns = 1.111;
  logic [39:0] trace_line = '1;

  home_model model;
  ring_model ring;

  // gate simulation fills uninitialised variables at random, so every one starts from a value
  int cycle = 0;
  int reset_request = 0;
  int reset_at = 0;
  int reset_length = RESET_CYCLES;
  int reset_start = 0;
  int e0 = 1 << 30;
  bit reset_applied = 1;
  bit first_reset = 1;
  slot_t in_hist [2][4];
  bit train_hist [2][4];
  bit pwr_prev = 0;
  bit took_at [4];
  bit scan_in_reset = 0;

  // arbitration memory
  int request_favoured = -1;
  int beat_favoured [4] = '{-1, -1, -1, -1};

  // figures
  int window_start = -1;
  int window_end = -1;
  int window_ordered = 0;
  int window_kinds [5] = '{0, 0, 0, 0, 0};
  int window_beats_in = 0;
  int window_beats_out = 0;
  int window_idle_slots [2] = '{0, 0};
  int window_bank_full = 0;
  int window_queue_full = 0;
  int mw_last_cycle[int];
  int reply_count = 0;
  int cfg_accesses = 0;
  int pwr_rise_cycle = -1;
  localparam int OVERDUE_LAG = 8;
  bit timing_all = 0;

  // request slots while every unmarked slot is full
  bit flood_window = 0;
  int flood_gaps [2] = '{0, 0};
  int rsv_snoops [2] = '{0, 0};
  int rsv_cfg_rsps = 0;

  // one bank's beats into one lane, from its first beat out to its last
  int burst_bank = -1;
  int burst_lane = CW;
  int burst_left = 0;
  bit burst_started = 0;
  int burst_gaps = 0;
  int burst_passing = 0;
  int burst_beats_in = 0;

  // passes in reset: other homes' trains and snoops, requests and beats for the home, other beats
  int reset_passes [5] = '{0, 0, 0, 0, 0};

  // claims that left the home, and the claims of those passes at its input, by lane and cycle
  logic [5:0] claim_out_hist [2][128];
  logic [5:0] claim_in_hist [2][128];
  int claims_taken [2] = '{0, 0};
  int claim_limit_set = 0;

  // idle status
  int held_last = -1000;
  int idle_delay_now = 16;
  int idle_delay_old = 16;
  int idle_delay_written = -1000;
  int idle_delay_shortest = 16;
  int idle_delay_longest = 16;

  // clock

  initial begin
    real half_a;
    real half_b;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    half_a = $floor(period_ns * 500.0) / 1000.0;
    half_b = period_ns - half_a;
    clk = 1'b0;
    forever begin
      #(half_a) clk = 1'b1;
      #(half_b) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // output slots of the home

  always_comb begin
    out_slot[CW].req = cw_out_req;
    out_slot[CW].rsp = cw_out_rsp;
    out_slot[CW].claim = cw_out_claim;
    out_slot[CW].data = cw_out_data;
    out_slot[CW].dhdr = cw_out_dhdr;
    out_slot[CCW].req = ccw_out_req;
    out_slot[CCW].rsp = ccw_out_rsp;
    out_slot[CCW].claim = ccw_out_claim;
    out_slot[CCW].data = ccw_out_data;
    out_slot[CCW].dhdr = ccw_out_dhdr;
  end

  function automatic bit is_candidate(req_slot_t req);
    return req.valid && int'(req.dest) == home && req.kind >= RD_SHARED && req.kind <= CFG_RD;
  endfunction

  function automatic bit is_home_beat(data_header_t header);
    return header.valid && int'(header.dest) == home && header.kind <= WB_DATA;
  endfunction

  function automatic bit in_window(int at);
    return window_start >= 0 && at >= window_start && at < window_end;
  endfunction

  // the slot presented in cycle c - 2 against the slot leaving in cycle c
  function automatic void check_lanes(int c);
    slot_t slot_in [2];
    slot_t slot_out [2];
    bit candidate [2];
    bit taken [2];
    bit home_beat [2];
    bit beat_taken [2];
    int winner;
    int bank [2];
    int t;
    int order;
    int refill_bank;
    bit slot_usable [2];
    bit slot_second_only [2];
    bit bank_sent [4];
    t = c - 2;
    order = t + 1;
    took_at[order % 4] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      slot_in[lane] = in_hist[lane][t % 4];
      slot_out[lane] = out_slot[lane];
    end

    // requests taken or passed
    for (int lane = 0; lane < 2; lane++) begin
      candidate[lane] = is_candidate(slot_in[lane].req);
      taken[lane] = 0;
      if (candidate[lane]) begin
        taken[lane] = slot_out[lane].req != slot_in[lane].req;
      end else if (slot_in[lane].req.valid && slot_out[lane].req != slot_in[lane].req) begin
        bench_log::fail($sformatf("%s passing request %s left as %s", lane_name(lane), req_text(slot_in[lane].req),
                                  req_text(slot_out[lane].req)));
      end
    end
    if (taken[CW] && taken[CCW])
      bench_log::fail("both lanes' candidates ordered in one cycle");
    if (candidate[CW] && candidate[CCW] && (taken[CW] || taken[CCW])) begin
      winner = taken[CW] ? CW : CCW;
      if (request_favoured >= 0 && winner != request_favoured && same_eligibility(slot_in[CW].req, slot_in[CCW].req))
        bench_log::fail($sformatf("the %s lane won twice in a row with equally eligible candidates",
                                  lane_name(winner)));
      request_favoured = 1 - winner;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane]) begin
        took_at[order % 4] = 1;
        if (slot_in[lane].req.kind <= WR_BACK) begin
          bank[lane] = bank_of(slot_in[lane].req.line, model.reg_hash_sel);
          if (order >= model.last_config + 3 && model.quiet_write == null &&
              model.possibly_free(bank[lane], order) <= 0)
            bench_log::fail($sformatf("%s candidate %s ordered with every entry of bank %0d held", lane_name(lane),
                                      req_text(slot_in[lane].req), bank[lane]));
          void'(model.take_request(lane, slot_in[lane].req, order));
          if (in_window(order)) begin
            window_ordered++;
            window_kinds[int'(slot_in[lane].req.kind)]++;
          end
        end else begin
          void'(model.take_config(lane, slot_in[lane].req, order));
        end
        ring.ordered(slot_in[lane].req, order);
      end else if (candidate[lane]) begin
        model.take_bounce(order, (slot_in[lane].req.kind <= WR_BACK && !taken[1 - lane]) ?
                          bank_of(slot_in[lane].req.line, model.reg_hash_sel) : -1);
        if (!taken[1 - lane] && slot_in[lane].req.kind <= WR_BACK) begin
          bank[lane] = bank_of(slot_in[lane].req.line, model.reg_hash_sel);
          if (model.surely_eligible(bank[lane], order))
            bench_log::fail($sformatf("%s candidate %s passed with an entry of its bank free", lane_name(lane),
                                      req_text(slot_in[lane].req)));
          else if (model.quiet_write != null || (order >= model.last_config + 3 &&
                                                  model.possibly_free(bank[lane], order) <= 0)) begin
            model.judged[2]++;
            if (in_window(order) && model.quiet_write == null)
              window_bank_full++;
          end else if (model.snoop_fifo[CW].items.size() > 5 || model.snoop_fifo[CCW].items.size() > 5) begin
            model.judged[3]++;
            if (in_window(order))
              window_queue_full++;
          end else begin
            model.judged[4]++;
          end
        end
      end
    end

    // beats taken or passed
    for (int lane = 0; lane < 2; lane++) begin
      home_beat[lane] = is_home_beat(slot_in[lane].dhdr);
      beat_taken[lane] = 0;
      bank[lane] = int'(slot_in[lane].dhdr.tag[6:5]);
      if (home_beat[lane]) begin
        beat_taken[lane] = slot_out[lane].dhdr != slot_in[lane].dhdr || slot_out[lane].data != slot_in[lane].data;
      end else if (slot_in[lane].dhdr.valid &&
                   (slot_out[lane].dhdr != slot_in[lane].dhdr || slot_out[lane].data != slot_in[lane].data)) begin
        bench_log::fail($sformatf("%s passing beat %s left as %s", lane_name(lane), beat_text(slot_in[lane].dhdr),
                                  beat_text(slot_out[lane].dhdr)));
      end
    end
    if (home_beat[CW] && home_beat[CCW] && bank[CW] == bank[CCW]) begin
      if (beat_taken[CW] == beat_taken[CCW]) begin
        bench_log::fail($sformatf("both lanes brought beats for bank %0d, %0d taken", bank[CW],
                                  beat_taken[CW] + beat_taken[CCW]));
      end else begin
        winner = beat_taken[CW] ? CW : CCW;
        if (beat_favoured[bank[CW]] >= 0 && beat_favoured[bank[CW]] != winner)
          bench_log::fail($sformatf("the %s lane won two beat conflicts for bank %0d in a row", lane_name(winner),
                                    bank[CW]));
        beat_favoured[bank[CW]] = 1 - winner;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++)
        if (home_beat[lane] && !beat_taken[lane])
          bench_log::fail($sformatf("%s beat %s for the home passed with no conflict", lane_name(lane),
                                    beat_text(slot_in[lane].dhdr)));
    end
    for (int lane = 0; lane < 2; lane++)
      if (beat_taken[lane]) begin
        took_at[order % 4] = 1;
        model.beat_in(slot_in[lane].dhdr, slot_in[lane].data, t);
        if (burst_started && burst_left > 0 && bank[lane] == burst_bank)
          burst_beats_in++;
        if (in_window(order))
          window_beats_in++;
      end

    // response slots
    for (int lane = 0; lane < 2; lane++) begin
      if (train_hist[lane][t % 4]) begin
        if (slot_out[lane].rsp != 24'd0)
          bench_log::fail($sformatf("%s response slot after a train reads %06h, not zero", lane_name(lane),
                                    slot_out[lane].rsp));
      end else if (slot_out[lane].rsp != slot_in[lane].rsp) begin
        bench_log::fail($sformatf("%s passing response slot %06h left as %06h", lane_name(lane), slot_in[lane].rsp,
                                  slot_out[lane].rsp));
      end
    end

    // claims: another home's passes unchanged, and the home puts on only its own or none
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] claim_in;
      logic [5:0] claim_out;
      claim_in = slot_in[lane].claim;
      claim_out = slot_out[lane].claim;
      if (claim_in[5] && int'(claim_in[4:0]) < STOPS && int'(claim_in[4:0]) != home) begin
        if (claim_out != claim_in)
          bench_log::fail($sformatf("%s response slot claimed by stop %0d left with claim %02h", lane_name(lane),
                                    claim_in[4:0], claim_out));
      end else if (claim_out != claim_in && claim_out != 6'd0 && claim_out != {1'b1, 5'(home)}) begin
        bench_log::fail($sformatf("%s response slot with claim %02h left with claim %02h", lane_name(lane), claim_in,
                                  claim_out));
      end
      if (claim_out == {1'b1, 5'(home)} && claim_in != claim_out)
        claims_taken[lane]++;
    end

    // what the home put into empty slots
    for (int b = 0; b < 4; b++)
      bank_sent[b] = 0;
    for (int lane = 0; lane < 2; lane++) begin
      if (flood_window && !slot_in[lane].req.valid && !slot_in[lane].req.rsv)
        flood_gaps[lane]++;
      slot_usable[lane] = (!slot_in[lane].dhdr.valid || beat_taken[lane]) && !slot_out[lane].dhdr.valid;
      slot_second_only[lane] = beat_taken[lane] && at_second_tap(lane, bank[lane]);
      if (in_window(c) && !slot_out[lane].dhdr.valid)
        window_idle_slots[lane]++;
      if (burst_bank >= 0 && lane == burst_lane && burst_left > 0) begin
        if (slot_out[lane].dhdr.valid && int'(slot_out[lane].dhdr.src) == home &&
            int'(slot_out[lane].dhdr.tag[6:5]) == burst_bank) begin
          burst_started = 1;
          burst_left--;
        end else if (burst_started) begin
          if (slot_usable[lane] && !(slot_second_only[lane] && !at_second_tap(lane, burst_bank)))
            burst_gaps++;
          else
            burst_passing++;
        end
      end
      if ((!slot_in[lane].req.valid || taken[lane]) && slot_out[lane].req.valid) begin
        if (int'(slot_out[lane].req.src) != home ||
            !(slot_out[lane].req.kind >= CFG_RSP && slot_out[lane].req.kind <= SNP_WR_BACK)) begin
          bench_log::fail($sformatf("%s output %s in an empty slot", lane_name(lane), req_text(slot_out[lane].req)));
        end else if (int'(slot_out[lane].req.kind) == CFG_RSP) begin
          if (snoop_ready(lane, c))
            bench_log::fail($sformatf("%s CFG_RSP left ahead of a waiting snoop", lane_name(lane)));
          if (slot_out[lane].req.rsv)
            rsv_cfg_rsps++;
          model.cfg_rsp_out(lane, slot_out[lane].req, c);
        end else begin
          if (slot_out[lane].req.rsv)
            rsv_snoops[lane]++;
          if (!holds_return(lane, c, model.head_r(lane)))
            bench_log::fail($sformatf("%s snoop left without holding the response slot of its train", lane_name(lane)));
          if (held_count(1 - lane, c) > model.claim_limit(c, 1))
            bench_log::fail($sformatf("%s snoop left while the home held %0d %s response slots, CLAIM_LIMIT %0d",
                                      lane_name(lane), held_count(1 - lane, c), lane_name(1 - lane),
                                      model.claim_limit(c, 1)));
          model.snoop_out(lane, slot_out[lane].req, c);
          ring.snoop_sent(lane, slot_out[lane].req, c);
        end
      end else if (!slot_out[lane].req.valid && snoop_ready(lane, c)) begin
        bench_log::fail($sformatf("%s request slot left empty while a snoop waited", lane_name(lane)));
      end
      if ((!slot_in[lane].dhdr.valid || beat_taken[lane]) && slot_out[lane].dhdr.valid) begin
        if (int'(slot_out[lane].dhdr.src) != home || slot_out[lane].dhdr.kind < MEM_WRITE) begin
          bench_log::fail($sformatf("%s output beat %s in an empty slot", lane_name(lane),
                                    beat_text(slot_out[lane].dhdr)));
        end else begin
          if (slot_out[lane].dhdr.kind == MEM_WRITE) begin
            refill_bank = model.memory_write_out(lane, slot_out[lane].dhdr, slot_out[lane].data, c);
            if (slot_out[lane].dhdr.beat)
              mw_last_cycle[int'(slot_out[lane].dhdr.tag)] = c;
          end else begin
            refill_bank = model.reply_out(lane, slot_out[lane].dhdr, slot_out[lane].data, c);
            reply_count++;
          end
          if (refill_bank >= 0)
            model.beat_out(refill_bank, lane, c);

          // the beat bus of the second tap does not run back to the first
          if (beat_taken[lane] && refill_bank >= 0 && at_second_tap(lane, bank[lane]) &&
              !at_second_tap(lane, refill_bank))
            bench_log::fail($sformatf("%s slot emptied by bank %0d at the second tap refilled by bank %0d: %s",
                                      lane_name(lane), bank[lane], refill_bank, beat_text(slot_out[lane].dhdr)));
          if (in_window(c) && slot_out[lane].dhdr.kind <= DATA_OWN)
            window_beats_out++;
          if (refill_bank >= 0)
            bank_sent[refill_bank] = 1;
        end
      end
    end
    if (model.keep_log && in_window(c))
      model.slot_account(c, OVERDUE_LAG, slot_usable, slot_second_only, bank_sent);
  endfunction

  // The return slot of a snoop sent in cycle t is on the other lane's input in cycle t + R; the
  // home holds it when that slot's last pass before t left with the home's claim.
  function automatic bit holds_return(int lane, int t, int r);
    int u;
    u = t + r + 2;
    while (u >= t)
      u -= ROTATION;
    if (u < 0)
      return 0;
    return claim_out_hist[1 - lane][u % 128] == {1'b1, 5'(home)};
  endfunction

  // with CLAIM_LIMIT unchanged for a while, the home holds at most that many slots of a lane
  function automatic void check_claim_count(int c);
    int held;
    if (c < model.claim_limit_from - 3 + 67 || c < claim_limit_set || c < e0 + 3 * ROTATION)
      return;
    for (int lane = 0; lane < 2; lane++) begin
      held = 0;
      for (int i = 0; i < ROTATION; i++)
        if (claim_out_hist[lane][(c - i) % 128] == {1'b1, 5'(home)})
          held++;
      if (held > model.reg_claim_limit)
        bench_log::fail($sformatf("home holds %0d %s response slots, CLAIM_LIMIT %0d", held, lane_name(lane),
                                  model.reg_claim_limit));
    end
  endfunction

  // a waiting snoop counts as ready only in a cycle whose return slot the home holds
  function automatic bit snoop_ready(int lane, int c);
    return model.snoop_waiting(lane, c) && holds_return(lane, c, model.head_r(lane)) &&
           held_count(1 - lane, c) <= model.claim_limit(c, 0);
  endfunction

  // slots of a lane that the home holds in cycle t, whose last pass before t left with its claim
  function automatic int held_count(int lane, int t);
    int held;
    held = 0;
    for (int i = 1; i <= ROTATION; i++)
      if (t - i >= 0)
        if (claim_out_hist[lane][(t - i) % 128] == {1'b1, 5'(home)})
          held++;
    return held;
  endfunction

  // slots of a lane whose last pass before t came with another home's claim, which passes unchanged
  function automatic int foreign_count(int lane, int t);
    logic [5:0] claim;
    int held;
    held = 0;
    for (int i = 1; i <= ROTATION; i++)
      if (t - i >= 0) begin
        claim = claim_in_hist[lane][(t - i) % 128];
        if (claim[5] && int'(claim[4:0]) < STOPS && int'(claim[4:0]) != home)
          held++;
      end
    return held;
  endfunction

  // the east tap is the cw lane's second, the west tap the ccw lane's
  function automatic bit at_second_tap(int lane, int bank);
    return (lane == CW) ? (bank % 2 == 1) : (bank % 2 == 0);
  endfunction

  // two candidates that the eligibility rule cannot tell apart
  function automatic bit same_eligibility(req_slot_t a, req_slot_t b);
    if (a.kind >= CFG_WR && b.kind >= CFG_WR)
      return 1;
    if (a.kind <= WR_BACK && b.kind <= WR_BACK)
      return bank_of(a.line, model.reg_hash_sel) == bank_of(b.line, model.reg_hash_sel);
    return 0;
  endfunction

  // In reset every slot leaves as it came, but a beat for the home, which is dropped. A beat for
  // the home sampled at F1 + 2 is still handled as in normal operation, so it may also be taken.
  function automatic void check_reset_pass(int lane, int c);
    slot_t slot_in;
    slot_t slot_out;
    slot_in = in_hist[lane][(c - 2) % 4];
    slot_out = out_slot[lane];
    if (slot_out.req.valid !== slot_in.req.valid || (slot_in.req.valid && slot_out.req !== slot_in.req))
      bench_log::fail($sformatf("%s request slot %s left as %s in reset", lane_name(lane), req_text(slot_in.req),
                                req_text(slot_out.req)));
    if (slot_out.rsp !== slot_in.rsp)
      bench_log::fail($sformatf("%s response slot %06h left as %06h in reset", lane_name(lane), slot_in.rsp,
                                slot_out.rsp));
    if (is_home_beat(slot_in.dhdr)) begin
      if (slot_out.dhdr.valid !== 1'b0 && !(c == reset_start + 4 && slot_out.dhdr === slot_in.dhdr))
        bench_log::fail($sformatf("%s beat %s for the home left as %s in reset", lane_name(lane),
                                  beat_text(slot_in.dhdr), beat_text(slot_out.dhdr)));
      if (c > reset_start + 4)
        reset_passes[3]++;
    end else if (slot_out.dhdr.valid !== slot_in.dhdr.valid ||
                 (slot_in.dhdr.valid && (slot_out.dhdr !== slot_in.dhdr || slot_out.data !== slot_in.data))) begin
      bench_log::fail($sformatf("%s beat %s left as %s in reset", lane_name(lane), beat_text(slot_in.dhdr),
                                beat_text(slot_out.dhdr)));
    end

    // what crossed the stop: another home's train, a snoop of another home, a request, a beat
    if (slot_in.rsp != 0 && slot_in.claim[5] && int'(slot_in.claim[4:0]) != home)
      reset_passes[0]++;
    if (slot_in.req.valid && int'(slot_in.req.src) != home && slot_in.req.kind >= SNP_SHARED &&
        slot_in.req.kind <= SNP_WR_BACK)
      reset_passes[1]++;
    if (is_candidate(slot_in.req))
      reset_passes[2]++;
    if (slot_in.dhdr.valid && !is_home_beat(slot_in.dhdr))
      reset_passes[4]++;
  endfunction

  // The bench sees the last failing quiet condition only through the ports, so it allows 24 cycles
  // past the last activity that it saw. Held slots add the drain of 96 cycles after the last snoop.
  function automatic int idle_bound();
    int quiet_since;
    quiet_since = last_activity();
    return ((quiet_since + 25 > last_snoop() + 96) ? quiet_since + 25 : last_snoop() + 96) + idle_delay_longest;
  endfunction

  function automatic int last_activity();
    return (model.last_activity > model.max_lb) ? model.last_activity : model.max_lb;
  endfunction

  function automatic int last_snoop();
    return (model.last_snoop_out[CW] > model.last_snoop_out[CCW]) ? model.last_snoop_out[CW] : model.last_snoop_out[CCW];
  endfunction

  function automatic void check_idle(int c);
    int quiet_since;
    int held [2];
    if (took_at[(c - 1) % 4] && pwr_idle)
      bench_log::fail("pwr_idle high in the cycle after the home took a candidate or a beat");
    if (pwr_prev && !pwr_idle && !took_at[(c - 1) % 4])
      bench_log::fail("pwr_idle fell with nothing taken");
    if (!pwr_prev && pwr_idle)
      pwr_rise_cycle = c;

    // a write of IDLE_DELAY applies from edge n + 2, so either value may count for a few cycles
    if (model.reg_idle_delay != idle_delay_now) begin
      idle_delay_old = idle_delay_now;
      idle_delay_now = model.reg_idle_delay;
      idle_delay_written = c;
    end
    idle_delay_shortest = idle_delay_now;
    idle_delay_longest = idle_delay_now;
    if (c <= idle_delay_written + 4) begin
      if (idle_delay_old < idle_delay_shortest)
        idle_delay_shortest = idle_delay_old;
      if (idle_delay_old > idle_delay_longest)
        idle_delay_longest = idle_delay_old;
    end
    if (idle_delay_shortest < 1)
      idle_delay_shortest = 1;
    if (idle_delay_longest < 1)
      idle_delay_longest = 1;

    for (int lane = 0; lane < 2; lane++)
      held[lane] = held_count(lane, c);
    if (held[CW] + held[CCW] > 0)
      held_last = c;
    quiet_since = last_activity();
    if (pwr_idle) begin
      if (model.busy())
        bench_log::fail($sformatf("pwr_idle high with %s open", model.outstanding()));
      else if (held[CW] + held[CCW] > 0)
        bench_log::fail($sformatf("pwr_idle high while the home holds %0d cw and %0d ccw response slots", held[CW],
                                  held[CCW]));
      else if (c < held_last + idle_delay_shortest)
        bench_log::fail($sformatf("pwr_idle high %0d cycles after the home released its last response slot, IDLE_DELAY %0d",
                                  c - held_last, model.reg_idle_delay));
      else if (c < quiet_since + model.reg_idle_delay - 1)
        bench_log::fail($sformatf("pwr_idle high %0d cycles after the last activity, IDLE_DELAY %0d", c - quiet_since,
                                  model.reg_idle_delay));
    end else if (!model.busy() && c >= idle_bound()) begin
      bench_log::fail($sformatf("pwr_idle still low %0d cycles after the last activity and %0d after the last snoop, IDLE_DELAY %0d",
                                c - quiet_since, c - last_snoop(), model.reg_idle_delay));
      model.last_activity = c;
    end
  endfunction

  // one bench cycle, in the middle of clock cycle `cycle`
  always @(negedge clk) begin
    int c;
    bit judged;
    bit blank;
    bit due;
    slot_t inputs [2];
    c = cycle;
    bench_log::cycle = c;
    if (model != null) begin

      // reset, asserted and released in the middle of a cycle
      if (reset_request > 0 && !reset_applied && c >= reset_at) begin
        rst_n = 1'b0;
        reset_applied = 1;
        reset_start = c;
        reset_length = reset_request;
        reset_request = 0;
        model.reset_state(c);
        ring.home_reset();
        request_favoured = -1;
        beat_favoured = '{-1, -1, -1, -1};
        mw_last_cycle.delete();
      end else if (reset_applied && c == reset_start + reset_length) begin
        rst_n = 1'b1;
        reset_applied = 0;
        e0 = c + 1;
        model.reset_state(e0);
        ring.home_reset();
        first_reset = 0;
      end

      // scan mode for a while inside a reset takes the reset from the pin and must hold it
      scan_mode = scan_in_reset && reset_applied && c >= reset_start + 16 && c < reset_start + 48;

      blank = c < reset_start + (first_reset ? 8 : 4);
      judged = !reset_applied && c - 2 >= e0 + 2 && !blank;

      // rsv marks pass through, also in reset
      if (c >= 4)
        for (int lane = 0; lane < 2; lane++)
          if (out_slot[lane].req.rsv !== in_hist[lane][(c - 2) % 4].req.rsv)
            bench_log::fail($sformatf("%s rsv mark changed", lane_name(lane)));
      // a claim passed on from an input that the home did not handle is not its own
      for (int lane = 0; lane < 2; lane++) begin
        claim_out_hist[lane][c % 128] = judged ? out_slot[lane].claim : 6'd0;
        claim_in_hist[lane][c % 128] = (c >= 2) ? in_hist[lane][(c - 2) % 4].claim : 6'd0;
      end

      // claims also pass while the home is in reset
      if (!judged && !blank)
        for (int lane = 0; lane < 2; lane++)
          if (out_slot[lane].claim !== in_hist[lane][(c - 2) % 4].claim)
            bench_log::fail($sformatf("%s claim %02h left as %02h in reset", lane_name(lane),
                                      in_hist[lane][(c - 2) % 4].claim, out_slot[lane].claim));

      if (!judged && !blank) begin
        for (int lane = 0; lane < 2; lane++)
          check_reset_pass(lane, c);
        if (pwr_idle !== 1'b0)
          bench_log::fail("pwr_idle not low in reset");
      end

      // a request taken in the cycles before the reset acts is lost with the home's state
      if (!judged && c >= 2)
        for (int lane = 0; lane < 2; lane++)
          if (is_candidate(in_hist[lane][(c - 2) % 4].req) && out_slot[lane].req != in_hist[lane][(c - 2) % 4].req)
            ring.lost(in_hist[lane][(c - 2) % 4].req);
      if (judged) begin
        check_lanes(c);
        check_idle(c);
        check_claim_count(c);
      end else if (c >= 1) begin
        took_at[(c - 1) % 4] = 0;
      end
      pwr_prev = judged ? pwr_idle : 1'b0;
      model.tick(c);

      ring.step(c, out_slot, blank && first_reset, inputs);
      for (int lane = 0; lane < 2; lane++) begin
        due = 0;
        if (!reset_applied && c >= e0 + 2)
          due = model.rsp_in(lane, inputs[lane].rsp, c);
        train_hist[lane][c % 4] = due;
        in_hist[lane][c % 4] = inputs[lane];
        in_slot[lane] = inputs[lane];
      end

      if (c > watchdog_cycles) begin
        bench_log::fail($sformatf("watchdog: %s not finished after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
  end

  // test steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // rst_n falls in the middle of cycle at, or of the next cycle, so F1 is edge at + 1
  task automatic apply_reset(int length, int at = 0);
    reset_at = at;
    reset_request = length;
    while (!reset_applied)
      @(posedge clk);
    while (reset_applied)
      @(posedge clk);
  endtask

  task automatic wait_replied(stim_txn txn, int limit = 3000);
    int start;
    start = cycle;
    while (!txn.replied && !txn.lost && cycle < start + limit)
      @(posedge clk);
    if (!txn.replied)
      bench_log::fail($sformatf("%s from stop %0d tag %02h got no reply in %0d cycles", kind_name(txn.kind),
                                txn.requester, txn.tag, limit));
  endtask

  // the home tag of a request is known once its snoop has left
  task automatic wait_snooped(stim_txn txn, int limit = 2000);
    int start;
    start = cycle;
    while (txn.snoop_cycle < 0 && !txn.lost && cycle < start + limit)
      @(posedge clk);
    if (txn.snoop_cycle < 0)
      bench_log::fail($sformatf("%s from stop %0d tag %02h sent no snoop in %0d cycles", kind_name(txn.kind),
                                txn.requester, txn.tag, limit));
  endtask

  task automatic wait_ordered(stim_txn txn, int limit = 2000);
    int start;
    start = cycle;
    while (txn.ordered < 0 && !txn.lost && cycle < start + limit)
      @(posedge clk);
    if (txn.ordered < 0)
      bench_log::fail($sformatf("%s from stop %0d tag %02h not ordered in %0d cycles", kind_name(txn.kind),
                                txn.requester, txn.tag, limit));
  endtask

  task automatic cfg_access(int kind, int number, logic [31:0] data, output logic [31:0] result);
    stim_txn txn;
    cfg_accesses++;
    txn = ring.config_request(cfg_stop, kind, number, data);
    wait_replied(txn, 4000);
    result = txn.cfg_result;
  endtask

  task automatic cfg_write(int number, logic [31:0] data);
    logic [31:0] result;
    cfg_access(CFG_WR, number, data, result);
  endtask

  task automatic cfg_read(int number, output logic [31:0] result);
    cfg_access(CFG_RD, number, 32'd0, result);
  endtask

  task automatic expect_register(int number, logic [31:0] value);
    logic [31:0] result;
    cfg_read(number, result);
    if (result !== value)
      bench_log::fail($sformatf("register %0d reads %08h, expected %08h", number, result, value));
  endtask

  task automatic drain(int limit = 4000);
    int start;
    start = cycle;
    while ((model.outstanding() != "" || !ring.idle()) && cycle < start + limit)
      @(posedge clk);
    if (model.outstanding() != "" || !ring.idle())
      bench_log::fail($sformatf("not drained after %0d cycles: %s %s", limit, model.outstanding(), ring.busy_text()));
    wait_cycles(8);
  endtask

  // first cycle at or after earliest in which a slot of the stop's lane reaches the home
  // unmarked and late enough for the stop to fill it
  function automatic int arrival_for(int stop, int earliest);
    int lane;
    int hop;
    int soonest;
    lane = home_lane(stop, home);
    hop = hop_of(lane, stop, home);
    soonest = cycle + 2 + ((hop == 0) ? 45 : 46 - 2 * hop);
    if (earliest < soonest)
      earliest = soonest;
    while (ring.rsv_of(lane, (earliest + 2) % ROTATION))
      earliest++;
    return earliest;
  endfunction

  // cycle in which a write-back's last MEM_WRITE beat left, or -1
  function automatic int memory_write_end(stim_txn writer);
    int key;
    key = int'(writer.home_tag);
    if (writer.ordered < 0 || !mw_last_cycle.exists(key))
      return -1;
    return (mw_last_cycle[key] > writer.ordered) ? mw_last_cycle[key] : -1;
  endfunction

  // the first of two stops whose lane brings an unmarked slot to the home in that cycle
  function automatic int unmarked_stop(int at, int first, int second);
    return ring.rsv_of(home_lane(first, home), (at + 2) % ROTATION) ? second : first;
  endfunction

  function automatic logic [39:0] line_in_bank(int bank);
    return ring.new_line(bank);
  endfunction

  function automatic int rel(int offset);
    return wrap(home + offset);
  endfunction

  task automatic finish_run();
    string open;
    open = model.outstanding();
    if (timing_all)
      model.timing_report(0, cycle);
    $display("note %0d requests ordered, %0d reply beats, %0d configuration accesses, %0d cycles", model.next_id,
             reply_count, cfg_accesses, cycle);
    $display("note entries below a taken one: %0d judged held, %0d in the retire window; refused candidates: %0d with the bank full or a quiet write, %0d with a snoop queue nearly full, %0d in the retire window",
             model.judged[0], model.judged[1], model.judged[2], model.judged[3], model.judged[4]);
    if (bench_log::errors == 0)
      $display("BENCH PASS");
    else begin
      bench_log::summary();
      $display("BENCH FAIL %0d failures in %s", bench_log::errors, test_name);
    end
    $finish;
  endtask

  // runs

  task automatic test_workload();
    int memory;
    int warmup;
    int window;
    int start;
    int planned;
    int inserted;
    int missed;
    int pool_lines;
    logic [31:0] value;
    if (!$value$plusargs("mem_latency=%d", memory))
      memory = ring.mem_latency;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 400;
    if (!$value$plusargs("window=%d", window))
      window = 2000;
    ring.workload_random_banks = $test$plusargs("random_banks");
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    ring.mem_latency = memory;

    // Lines return to an upgrade pool only after a shared read, and the lane that carries no reads
    // takes 7 upgrade lines per bank every 80 cycles, so the pools are sized for the whole run.
    // 240 lines cover the default 2,400 cycles, and shorter runs keep them.
    pool_lines = (240 * (warmup + window) + 2399) / 2400;
    if (pool_lines < 240)
      pool_lines = 240;
    ring.fill_pools(pool_lines);
    model.keep_log = 1;
    ring.workload_on = 1;
    start = cycle;
    window_start = start + warmup;
    window_end = window_start + window;
    wait_cycles(warmup + window);

    // DR-29: CLAIM_LIMIT lowered while the home sends at full rate, after the measured window
    cfg_write(REG_CLAIM_LIMIT, 32'd2);
    wait_cycles(160);
    $display("note with CLAIM_LIMIT 2 the home holds %0d cw and %0d ccw response slots", held_count(CW, cycle),
             held_count(CCW, cycle));
    ring.workload_on = 0;
    drain();
    cfg_write(REG_CLAIM_LIMIT, 32'd48);
    $display("FIGURE ordered_per_kcycle %0d", (window_ordered * 1000 + (window_end - window_start) / 2) /
             (window_end - window_start));
    $display("FIGURE beats_in_per_kcycle %0d", (window_beats_in * 1000 + (window_end - window_start) / 2) /
             (window_end - window_start));
    $display("FIGURE beats_out_per_kcycle %0d", (window_beats_out * 1000 + (window_end - window_start) / 2) /
             (window_end - window_start));
    $display("FIGURE workload_window_start_ns %0d", int'(window_start * period_ns));
    $display("FIGURE workload_window_end_ns %0d", int'(window_end * period_ns));
    $display("FIGURE cycles %0d", cycle);
    $display("note workload offered %0d, no line for %0d, slot taken for %0d, ordered in window %0d, empty data slots out cw %0d ccw %0d",
             ring.workload_count, ring.workload_missed, ring.workload_dropped, window_ordered, window_idle_slots[CW],
             window_idle_slots[CCW]);
    model.timing_report(window_start, window_end);
    cfg_read(REG_ORDERED_COUNT, value);

    // Slots and requests are placed in the window by the cycle in which the home can order them,
    // as ordered requests are. A refusal with the bank full counts only as such, even with a snoop
    // queue nearly full, and one that the model cannot attribute counts in neither.
    planned = 0;
    foreach (ring.planned_cycles[i])
      if (in_window(ring.planned_cycles[i]))
        planned++;
    inserted = 0;
    foreach (ring.inserted_cycles[i])
      if (in_window(ring.inserted_cycles[i]))
        inserted++;
    missed = 0;
    foreach (ring.missed_cycles[i])
      if (in_window(ring.missed_cycles[i]))
        missed++;
    $display("planned: seed %0d mem_latency %0d warmup %0d window %0d slots %0d offered %0d ordered %0d ordered_per_kcycle %0d bank_full %0d queue_full %0d no_line %0d reads %0d upgrades %0d write_backs %0d random_banks %0d",
             seed, memory, warmup, window, planned, inserted, window_ordered,
             (window_ordered * 1000 + window / 2) / window, window_bank_full, window_queue_full, missed,
             window_kinds[RD_SHARED] + window_kinds[RD_OWN], window_kinds[UPGRADE], window_kinds[WR_BACK],
             ring.workload_random_banks);
  endtask

  // buffered read: a read linked behind a write-back whose beats are already in the bank
  task automatic buffered_read(int bank, int reader);
    logic [39:0] line;
    stim_txn writer;
    stim_txn read;
    home_txn entry;
    int writer_stop;
    line = line_in_bank(bank);
    writer_stop = rel(1);
    ring.set_owner(line, writer_stop);
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_ordered(writer);

    // the bound holds for a line already buffered, so the read follows the writer's beats
    entry = model_txn(writer);
    if (entry != null)
      while (!(entry.wb_in[0] && entry.wb_in[1]) && cycle < writer.ordered + 200)
        @(posedge clk);
    read = ring.request(reader, RD_SHARED, line, arrival_for(reader, cycle + 4), 1);
    wait_replied(read);
    drain();
  endtask

  // credit return: with ENTRY_LIMIT at 1, a write-back's entry is the bank's only one. The
  // retire is not seen at the ports; the last event that allows it is the write-back's last
  // MEM_WRITE beat entering the output register at edge X, after which the interface allows the
  // retire no earlier than edge X + 3. A candidate for the bank is presented in every cycle from
  // X + 1 on. The first one taken, presented in cycle p, enters the sequencer's output at edge
  // p + 2, so (p + 2) - (X + 3) bounds the credit return from above and equals it when the
  // entry retires at X + 3.
  task automatic credit_return(int bank, ref int worst);
    logic [39:0] line;
    stim_txn writer;
    stim_txn flood[$];
    int writer_stop;
    int last_beat;
    int measured;
    int first_taken;
    writer_stop = rel(-1);
    line = line_in_bank(bank);
    ring.set_owner(line, writer_stop);
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_ordered(writer);
    while (memory_write_end(writer) < 0 && cycle < writer.ordered + 400)
      @(posedge clk);
    if (cycle >= writer.ordered + 400) begin
      bench_log::fail("write-back of the credit measurement sent no MEM_WRITE");
      return;
    end
    last_beat = memory_write_end(writer);
    for (int p = last_beat + 1; p <= last_beat + 12; p++) begin
      int stop;
      stop = unmarked_stop(p, rel(-1), rel(1));
      flood.push_back(ring.request(stop, RD_SHARED, line_in_bank(bank), p, 1));
    end
    wait_cycles(16);
    first_taken = -1;
    foreach (flood[i])
      if (flood[i].ordered >= 0 && (first_taken < 0 || flood[i].ordered < first_taken))
        first_taken = flood[i].ordered;
    if (first_taken < 0) begin
      bench_log::fail($sformatf("bank %0d: no request ordered within 12 cycles of the retire", bank));
      measured = 99;
    end else begin
      measured = (first_taken - 1 + 2) - (last_beat + 3);
    end
    $display("note bank %0d credit return %0d cycles (last MEM_WRITE beat %0d, re-ordered %0d)", bank, measured,
             last_beat, first_taken);
    if (measured > worst)
      worst = measured;
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
    drain();
    cfg_write(REG_ENTRY_LIMIT, 32'd1);
  endtask

  // Entries below the one under test hold write-backs whose writers keep their beats, so the
  // lowest free entry is the one a request takes.
  function automatic stim_txn held_filler(int bank, int writer);
    logic [39:0] line;
    stim_txn filler;
    line = line_in_bank(bank);
    ring.set_owner(line, writer);
    filler = ring.request(writer, WR_BACK, line);
    filler.hold_beats = 1;
    return filler;
  endfunction

  task automatic expect_entry(stim_txn txn, int bank, int expected, string role);
    home_txn entry;
    wait_snooped(txn);
    entry = model_txn(txn);
    if (entry == null)
      bench_log::fail($sformatf("bench: %s for bank %0d entry %0d was not seen ordered", role, bank, expected));
    else if (entry.bank != bank || entry.entry != expected)
      bench_log::fail($sformatf("bench: %s for bank %0d entry %0d took bank %0d entry %0d", role, bank, expected,
                                entry.bank, entry.entry));
  endtask

  task automatic wait_complete(stim_txn txn, int limit = 1000);
    home_txn entry;
    int start;
    start = cycle;
    entry = model_txn(txn);
    if (entry != null)
      while (!entry.complete && cycle < start + limit)
        @(posedge clk);
  endtask

  // Every entry of every bank as a write-back holding a buffered line. A read arriving behind it
  // takes the line at once, within the 9-cycle bound. Once the write-back has retired, a held
  // write-back takes its entry and a second read arrives behind the first, which has replied but
  // still waits for memory. The second read must not follow the first to the reused entry.
  task automatic buffered_sweep();
    stim_txn fillers [$];
    stim_txn holder [4];
    stim_txn first [4];
    stim_txn second [4];
    logic [39:0] line [4];
    home_txn entry;
    int latency;
    model.stuck_checks = 0;
    ring.mem_latency = 128;
    drain();
    for (int e = 0; e < model.entries - 1; e++) begin
      for (int bank = 0; bank < 4; bank++) begin
        line[bank] = line_in_bank(bank);
        ring.set_owner(line[bank], rel(2 + bank));
        holder[bank] = ring.request(rel(2 + bank), WR_BACK, line[bank]);
      end
      for (int bank = 0; bank < 4; bank++) begin
        wait_ordered(holder[bank]);
        entry = model_txn(holder[bank]);
        if (entry != null)
          while (!(entry.wb_in[0] && entry.wb_in[1]) && cycle < holder[bank].ordered + 200)
            @(posedge clk);
      end

      // reads a few cycles apart, so that no two replies meet in a lane
      for (int bank = 0; bank < 4; bank++)
        first[bank] = ring.request(rel(-1 - bank), RD_SHARED, line[bank], arrival_for(rel(-1 - bank), cycle + 4 + 6 * bank),
                                   1);
      for (int bank = 0; bank < 4; bank++) begin
        wait_replied(first[bank]);
        expect_entry(holder[bank], bank, e, "write-back");
        expect_entry(first[bank], bank, e + 1, "buffered read");
        entry = model_txn(first[bank]);
        if (entry != null) begin
          latency = entry.reply_last - (entry.presented + 1);
          if (!entry.buffered)
            bench_log::fail($sformatf("read behind the write-back in bank %0d entry %0d did not take its buffered line",
                                      bank, e));
          else if (latency > 9)
            bench_log::fail($sformatf("buffered read behind bank %0d entry %0d takes %0d cycles, the specification's limit is 9",
                                      bank, e, latency));
        end
      end

      // the write-back retires 3 cycles after its last MEM_WRITE beat
      for (int bank = 0; bank < 4; bank++)
        while (memory_write_end(holder[bank]) < 0 && cycle < holder[bank].ordered + 400)
          @(posedge clk);
      wait_cycles(6);
      for (int bank = 0; bank < 4; bank++) begin
        fillers.push_back(held_filler(bank, rel(6 + bank)));
        wait_ordered(fillers[$]);
        expect_entry(fillers[$], bank, e, "held write-back");
      end
      if (e + 2 < model.entries) begin
        for (int bank = 0; bank < 4; bank++)
          second[bank] = ring.request(rel(-6 - bank), RD_SHARED, line[bank]);
        for (int bank = 0; bank < 4; bank++) begin
          wait_ordered(second[bank]);
          expect_entry(second[bank], bank, e + 2, "second read");
          entry = model_txn(first[bank]);
          if (entry != null)
            if (entry.complete)
              bench_log::fail($sformatf("bench: first read in bank %0d entry %0d could retire before the second arrived",
                                        bank, e + 1));
        end
        for (int bank = 0; bank < 4; bank++)
          wait_replied(second[bank]);
      end

      // both reads retire once memory's beats are in
      for (int bank = 0; bank < 4; bank++) begin
        wait_complete(first[bank]);
        if (e + 2 < model.entries)
          wait_complete(second[bank]);
      end
      wait_cycles(12);
    end
    foreach (fillers[i])
      ring.release_beats(fillers[i], cycle);
    drain(6000);
    ring.mem_latency = 54;
    model.stuck_checks = 1;
  endtask

  task automatic test_latency();
    int worst_credit;
    int worst_read;
    int bank_read [4];
    int bank_credit [4];
    int readers [2];
    int count;
    int latency;
    int credit;
    worst_credit = -100;
    worst_read = -100;
    readers = '{5, -7};
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = -100;
      foreach (readers[r]) begin
        count = model.buffered_latency.size();
        buffered_read(bank, rel(readers[r]));
        if (model.buffered_latency.size() == count + 1) begin
          latency = model.buffered_latency[count];
          $display("note bank %0d buffered read %0d cycles, reader at stop %0d", bank, latency, rel(readers[r]));
          if (latency > bank_read[bank])
            bank_read[bank] = latency;
        end
      end
    end
    foreach (model.buffered_latency[i])
      if (model.buffered_latency[i] > worst_read)
        worst_read = model.buffered_latency[i];
    if (model.buffered_latency.size() != 8)
      bench_log::fail($sformatf("%0d of 8 reads were buffered reads", model.buffered_latency.size()));
    cfg_write(REG_ENTRY_LIMIT, 32'd1);
    for (int bank = 0; bank < 4; bank++) begin
      credit = -100;
      credit_return(bank, credit);
      bank_credit[bank] = credit;
      if (credit > worst_credit)
        worst_credit = credit;
    end
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
    drain();

    // plain lines, not FIGURE lines, which sign-off would hold to runs/signoff.csv; a bank without a buffered read prints none
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank] >= 0)
        $display("bank %0d latency: buffered read %0d cycles", bank, bank_read[bank]);
      $display("bank %0d latency: credit return %0d cycles", bank, bank_credit[bank]);
    end
    $display("FIGURE buffered_read_cycles %0d", worst_read);
    $display("FIGURE credit_return_cycles %0d", worst_credit);
    if (worst_read > 9 || worst_read < 0)
      bench_log::fail($sformatf("buffered read takes %0d cycles, the specification's limit is 9", worst_read));
    if (worst_credit > 4 || worst_credit < 0)
      bench_log::fail($sformatf("credit return takes %0d cycles, the specification's limit is 4", worst_credit));
    buffered_sweep();
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // a write-back whose writer sits on the ccw side, so that its own train is the later one
  task automatic write_back_then_read(int bank, int offset, int calibration, int read_kind, int reader,
                                      output int last_beat);
    logic [39:0] line;
    stim_txn writer;
    stim_txn read;
    int writer_stop;
    int train_due;
    int target;
    writer_stop = rel(-3);
    line = line_in_bank(bank);
    ring.set_owner(line, writer_stop);
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_ordered(writer);
    wait_cycles(2);
    train_due = writer.ordered + 2 + model.reg_r[CCW];
    read = null;
    if (calibration >= 0) begin
      // ordered at the earliest retire minus offset
      target = train_due + calibration + 3 - offset;
      reader = unmarked_stop(target - 1, reader, rel(-wrap(reader - home)));
      read = ring.request(reader, read_kind, line, target - 1, 1);
      if (target - 1 < arrival_for(reader, 0))
        bench_log::fail("bench: read of the retire sweep scheduled too late");
    end
    while (memory_write_end(writer) < 0 && cycle < writer.ordered + 400)
      @(posedge clk);
    last_beat = memory_write_end(writer) - train_due;
    if (read != null) begin
      wait_replied(read);
      $display("note retire sweep offset %0d: read ordered %0d, last MEM_WRITE beat %0d", offset, read.ordered,
               memory_write_end(writer));
    end
    drain();
  endtask

  task automatic two_upgrades(int first, int second, int gap);
    logic [39:0] line;
    stim_txn up [2];
    int at;
    line = line_in_bank($urandom_range(3));
    ring.add_sharer(line, first);
    ring.add_sharer(line, second);
    at = arrival_for(first, cycle + 60);
    while (ring.rsv_of(home_lane(second, home), (at + gap + 2) % ROTATION))
      at = arrival_for(first, at + 1);
    up[0] = ring.request(first, UPGRADE, line, at, 1);
    up[1] = ring.request(second, UPGRADE, line, at + gap, 1);
    wait_replied(up[0]);
    wait_replied(up[1]);
    if (up[0].ordered > up[1].ordered) begin
      stim_txn first_ordered;
      first_ordered = up[1];
      up[1] = up[0];
      up[0] = first_ordered;
    end
    if (up[0].reply_kind != COMPLETE || up[1].reply_kind != RETRY)
      bench_log::fail($sformatf("two upgrades got %s and %s, expected COMPLETE and RETRY",
                                beat_kind_name(up[0].reply_kind), beat_kind_name(up[1].reply_kind)));

    // the first one's line went to memory through the second's entry
    drain();
    retry_takes_line(up[1].requester, line, ring.lines[line].value[up[0].requester]);
  endtask

  task automatic retry_takes_line(int stop, logic [39:0] line, logic [511:0] expected);
    stim_txn own;
    own = ring.request(stop, RD_OWN, line);
    wait_replied(own);
    if (reply_line(own) !== expected)
      bench_log::fail($sformatf("RD_OWN from stop %0d after its RETRY did not return the line the owner gave up", stop));
    if (ring.memory_line(line) !== expected)
      bench_log::fail("memory does not hold the line that an owner gave up to a retried UPGRADE");
    drain();
  endtask

  task automatic write_back_then_reads(int writer_stop, int readers [3], int gap);
    logic [39:0] line;
    stim_txn writer;
    stim_txn read [3];
    int at;
    int buffered_before;
    line = line_in_bank($urandom_range(3));
    ring.set_owner(line, writer_stop);
    buffered_before = model.buffered_latency.size();
    at = cycle + 60;
    writer = ring.request(writer_stop, WR_BACK, line, arrival_for(writer_stop, at), 1);
    at = writer.arrive_at;
    for (int i = 0; i < 3; i++) begin
      at = at + gap;
      while (ring.rsv_of(home_lane(readers[i], home), (at + 2) % ROTATION))
        at++;
      read[i] = ring.request(readers[i], RD_SHARED, line, at, 1);
    end
    for (int i = 0; i < 3; i++) begin
      wait_replied(read[i]);
      if (read[i].replied && {read[i].reply_data[1], read[i].reply_data[0]} !== ring.lines[line].value[writer_stop])
        bench_log::fail($sformatf("read %0d behind a write-back did not get the written line", i));
    end
    drain();
  endtask

  task automatic upgrade_then_read(int offset, int calibration, output int complete_at);
    logic [39:0] line;
    stim_txn up;
    stim_txn read;
    int train_due;
    int sharer;
    sharer = rel(-5);
    line = line_in_bank(offset & 3);
    ring.add_sharer(line, sharer);
    up = ring.request(sharer, UPGRADE, line);
    wait_ordered(up);
    wait_cycles(2);
    train_due = up.ordered + 2 + model.reg_r[CCW];
    read = null;
    if (calibration >= 0)
      read = ring.request(unmarked_stop(train_due + calibration - offset - 1, rel(9), rel(-9)), RD_SHARED, line,
                          train_due + calibration - offset - 1, 1);
    wait_replied(up);
    complete_at = -1;
    foreach (model.open_txns[i])
      if (model.open_txns[i].requester == sharer && model.open_txns[i].line == line)
        complete_at = model.open_txns[i].reply_last - train_due;
    if (read != null)
      wait_replied(read);
    drain();
  endtask

  function automatic home_txn model_txn(stim_txn txn);
    foreach (model.open_txns[i])
      if (model.open_txns[i].requester == txn.requester && model.open_txns[i].req_tag == txn.tag &&
          model.open_txns[i].ordered == txn.ordered)
        return model.open_txns[i];
    return null;
  endfunction

  // a cycle before either train of the request could have arrived
  function automatic bit before_trains(home_txn txn, int at);
    return at < txn.ordered + 2 + ((txn.r_cycles[CW] < txn.r_cycles[CCW]) ? txn.r_cycles[CW] : txn.r_cycles[CCW]);
  endfunction

  function automatic logic [511:0] reply_line(stim_txn txn);
    return {txn.reply_data[1], txn.reply_data[0]};
  endfunction

  // DR-15: two other homes write back to the same memory stop with this home's tag
  task automatic shared_memory_tag();
    logic [39:0] line;
    logic [39:0] other_line [2];
    logic [511:0] other_value [2];
    logic [511:0] written;
    stim_txn writer;
    stim_txn read;
    int other_home [2];
    int writer_stop;
    int matched;
    writer_stop = rel(5);
    other_home = '{rel(-7), rel(9)};
    line = line_in_bank(2);
    ring.set_owner(line, writer_stop);
    written = ring.lines[line].value[writer_stop];
    matched = ring.mem_writes_matched;
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_ordered(writer);
    while (writer.snoop_cycle < 0 && cycle < writer.ordered + 100)
      @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      other_line[i] = line_in_bank(i);
      other_value[i] = {random_beat(), random_beat()};
      ring.foreign_write_back(other_home[i], writer.home_tag, other_line[i], other_value[i], cycle + 4 * i);
    end
    drain();
    if (ring.mem_writes_matched != matched + 2)
      bench_log::fail($sformatf("memory matched %0d of this home's 2 MEM_WRITE beats", ring.mem_writes_matched - matched));
    if (ring.memory_line(line) !== written)
      bench_log::fail("memory does not hold this home's written-back line");
    for (int i = 0; i < 2; i++)
      if (ring.memory_line(other_line[i]) !== other_value[i])
        bench_log::fail($sformatf("memory does not hold the line of stop %0d written back with tag %02h", other_home[i],
                                  writer.home_tag));
    read = ring.request(rel(-2), RD_SHARED, line);
    wait_replied(read);
    if (reply_line(read) !== written)
      bench_log::fail("read after a write-back that shared its tag with other homes returned another line");
    drain();
  endtask

  // DR-17: a read linked behind an RD_OWN or UPGRADE whose entry holds a line (the old owner's
  // beats, or a write-back's buffered line) waits for it and returns the line the new owner wrote
  task automatic read_behind_new_owner(int first_kind, int gap, bit behind_write_back);
    logic [39:0] line;
    logic [511:0] old_value;
    stim_txn first;
    stim_txn read;
    int old_owner;
    int new_owner;
    int reader;
    int at;
    old_owner = rel(7);
    new_owner = rel(-5);
    reader = rel(10);
    line = line_in_bank(gap & 3);
    ring.set_owner(line, old_owner);
    if (first_kind == UPGRADE)
      ring.add_sharer(line, new_owner);
    old_value = ring.lines[line].value[old_owner];
    ring.write_percent = 100;
    at = arrival_for(old_owner, cycle + 4);
    if (behind_write_back) begin
      void'(ring.request(old_owner, WR_BACK, line, at, 1));
      at = arrival_for(new_owner, at + 1);
    end else begin
      at = arrival_for(new_owner, at);
    end
    first = ring.request(new_owner, first_kind, line, at, 1);
    at = arrival_for(reader, at + gap);
    read = ring.request(reader, RD_SHARED, line, at, 1);
    wait_replied(first);
    wait_replied(read);
    ring.write_percent = 50;
    if (first.reply_kind != DATA_OWN)
      bench_log::fail($sformatf("%s from the sharer of an owned line got %s", kind_name(first_kind),
                                beat_kind_name(first.reply_kind)));
    if (reply_line(read) !== ring.lines[line].value[new_owner] || reply_line(read) === old_value)
      bench_log::fail($sformatf("read ordered %0d cycles behind %s%s did not return the new owner's line", gap,
                                kind_name(first_kind), behind_write_back ? " behind a write-back" : ""));
    drain();
  endtask

  // DR-18: a write-back ordered after its writer lost the line is cancelled and writes no
  // memory, and a read linked behind it looks past it, whether it arrives before the write-back
  // is known cancelled or after
  task automatic stale_write_back(bit taker_writes_back, int read_gap);
    logic [39:0] line;
    logic [511:0] written;
    stim_txn take;
    stim_txn stale;
    stim_txn read;
    home_txn entry;
    int stale_stop;
    int taker;
    int reader;
    int at;
    int matched;
    stale_stop = rel(6);
    taker = rel(-4);
    reader = rel(11);
    line = line_in_bank(read_gap & 3);
    ring.set_owner(line, stale_stop);
    ring.write_percent = 100;
    take = ring.request(taker, RD_OWN, line);
    wait_replied(take);
    ring.write_percent = 50;
    written = ring.lines[line].value[taker];
    matched = ring.mem_writes_matched;

    // a late writer keeps its line out of memory until after the read's snoop
    ring.writer_delay = 150;
    at = arrival_for(taker, cycle + 4);
    if (taker_writes_back) begin
      void'(ring.request(taker, WR_BACK, line, at, 1));
      at = arrival_for(stale_stop, at + 1);
    end else begin
      at = arrival_for(stale_stop, at);
    end
    stale = ring.request(stale_stop, WR_BACK, line, at, 1);
    at = arrival_for(reader, at + read_gap);
    read = ring.request(reader, RD_SHARED, line, at, 1);
    wait_ordered(stale);
    wait_replied(read);
    ring.writer_delay = 0;
    entry = model_txn(stale);
    if (entry == null)
      bench_log::fail("bench: the write-back of a stop that lost its line was not seen cancelled");
    else if (!entry.decided || !entry.cancelled)
      bench_log::fail("bench: the write-back of a stop that lost its line was not seen cancelled");
    else if (read_gap > 1 && model.max_int(entry.train_cycle[CW], entry.train_cycle[CCW]) + 6 > read.ordered)
      bench_log::fail("bench: the read reached the bank before the stale write-back was known cancelled");
    drain();
    if (ring.mem_writes_matched != matched + (taker_writes_back ? 2 : 0))
      bench_log::fail($sformatf("%0d MEM_WRITE beats reached memory around a cancelled write-back, expected %0d",
                                ring.mem_writes_matched - matched, taker_writes_back ? 2 : 0));
    if (reply_line(read) !== written)
      bench_log::fail($sformatf("read %0d cycles behind a cancelled write-back did not return the taker's line (%s)",
                                read_gap, taker_writes_back ? "taker wrote back" : "taker still owns"));
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // DR-19: the owner's beats replace memory's in any order of arrival, all before the trains
  task automatic owner_and_memory_beats(int owner_delay [2], int mem_delay [2], string expected);
    logic [39:0] line;
    stim_txn read;
    home_txn entry;
    int owner;
    owner = rel(2);
    line = line_in_bank(expected.len() % 4);
    ring.set_owner(line, owner);
    ring.mem_latency = 10;
    ring.owner_delay = owner_delay;
    ring.mem_delay = mem_delay;
    read = ring.request(rel(-6), RD_SHARED, line);
    wait_ordered(read);
    wait_replied(read);
    entry = model_txn(read);
    ring.mem_latency = 54;
    ring.owner_delay = '{0, 0};
    ring.mem_delay = '{0, 0};
    if (entry == null)
      bench_log::fail($sformatf("bench: beats reached the home as ?, not %s", expected));
    else if (entry.arrivals != expected)
      bench_log::fail($sformatf("bench: beats reached the home as %s, not %s", entry.arrivals, expected));
    if (reply_line(read) !== ring.lines[line].value[owner])
      bench_log::fail($sformatf("read with an owner named did not return the owner's line (beats %s)", expected));
    drain();
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // F1: two sharers upgrade a cycle apart. The second lost its copy to the first, so it gets
  // RETRY, and the line the first one writes goes to memory through the second's entry.
  task automatic stale_upgrade_with_owner();
    logic [39:0] line;
    logic [511:0] written;
    stim_txn up [2];
    stim_txn read;
    int sharer [2];
    int at;
    int matched;
    sharer = '{rel(4), rel(-6)};
    line = line_in_bank(1);
    ring.add_sharer(line, sharer[0]);
    ring.add_sharer(line, sharer[1]);
    matched = ring.mem_writes_matched;
    ring.write_percent = 100;
    at = arrival_for(sharer[0], cycle + 4);
    up[0] = ring.request(sharer[0], UPGRADE, line, at, 1);
    at = arrival_for(sharer[1], at + 1);
    up[1] = ring.request(sharer[1], UPGRADE, line, at, 1);
    wait_replied(up[0]);
    ring.write_percent = 50;
    written = ring.lines[line].value[sharer[0]];

    // the first one has sent its line to the second's entry and reads it again
    read = ring.request(sharer[0], RD_SHARED, line);
    wait_replied(up[1]);
    wait_replied(read);
    if (up[0].reply_kind != COMPLETE || up[1].reply_kind != RETRY)
      bench_log::fail($sformatf("upgrades of two sharers got %s and %s, expected COMPLETE and RETRY",
                                beat_kind_name(up[0].reply_kind), beat_kind_name(up[1].reply_kind)));
    if (reply_line(read) !== written)
      bench_log::fail("owner's read after its line went to a retried UPGRADE did not return the line it wrote");
    drain();
    if (ring.mem_writes_matched != matched + 2)
      bench_log::fail($sformatf("retried UPGRADE with an owner named sent %0d MEM_WRITE beats, expected 2",
                                ring.mem_writes_matched - matched));
    retry_takes_line(sharer[1], line, written);
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // F1: an UPGRADE from a stop that lost its copy, ordered between the new owner's write-back
  // and its read, gets RETRY with no owner named, and the read takes the write-back's line
  task automatic stale_upgrade_no_owner();
    logic [39:0] line;
    logic [511:0] written;
    stim_txn take;
    stim_txn up;
    stim_txn read;
    int owner;
    int sharer;
    int at;
    owner = rel(-4);
    sharer = rel(7);
    line = line_in_bank(2);
    ring.add_sharer(line, sharer);
    ring.write_percent = 100;
    take = ring.request(owner, RD_OWN, line);
    wait_replied(take);
    ring.write_percent = 50;
    written = ring.lines[line].value[owner];
    at = arrival_for(owner, cycle + 4);
    void'(ring.request(owner, WR_BACK, line, at, 1));
    at = arrival_for(sharer, at + 1);
    up = ring.request(sharer, UPGRADE, line, at, 1);
    at = arrival_for(owner, at + 1);
    read = ring.request(owner, RD_SHARED, line, at, 1);
    wait_replied(up);
    wait_replied(read);
    if (up.reply_kind != RETRY)
      bench_log::fail($sformatf("UPGRADE of a stop that lost its copy got %s", beat_kind_name(up.reply_kind)));
    if (reply_line(read) !== written)
      bench_log::fail("read behind a retried UPGRADE did not return the write-back's line");
    drain();
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // F2: an RD_OWN that takes a write-back's buffered line through an RD_SHARED waits for its
  // own trains, while the RD_SHARED replies without waiting for its own
  task automatic buffered_own();
    logic [39:0] line;
    logic [511:0] written;
    stim_txn read;
    stim_txn own;
    home_txn read_entry;
    home_txn own_entry;
    int writer;
    int at;
    writer = rel(1);
    line = line_in_bank(3);
    ring.set_owner(line, writer);
    written = ring.lines[line].value[writer];
    at = arrival_for(writer, cycle + 4);
    void'(ring.request(writer, WR_BACK, line, at, 1));
    at = arrival_for(rel(10), at + 1);
    read = ring.request(rel(10), RD_SHARED, line, at, 1);
    at = arrival_for(rel(-8), at + 1);
    own = ring.request(rel(-8), RD_OWN, line, at, 1);
    wait_replied(read);
    wait_replied(own);
    read_entry = model_txn(read);
    own_entry = model_txn(own);
    if (read_entry == null || own_entry == null)
      bench_log::fail("bench: the reads behind the write-back were not both buffered reads");
    else if (!read_entry.buffered || !own_entry.buffered)
      bench_log::fail("bench: the reads behind the write-back were not both buffered reads");
    else if (!before_trains(read_entry, read_entry.reply_last))
      bench_log::fail("buffered RD_SHARED waited for its trains");
    if (reply_line(read) !== written || reply_line(own) !== written)
      bench_log::fail("reads behind a write-back did not return its line");
    drain();
  endtask

  // F3: a write-back whose line a read may still need, because the read rests on younger
  // write-backs that are still open, stays until the read has replied. The lane whose snoops do not
  // reach memory is kept full, so the younger write-backs' trains in it come late while the read's
  // memory beats are read before the older write-back's memory write. With several open ones in a
  // row (DR-26), each holds the one before it until its own trains are in.
  task automatic open_search(int open);
    logic [39:0] line;
    logic [511:0] written;
    stim_txn take;
    stim_txn writer;
    stim_txn stale [$];
    stim_txn read;
    home_txn writer_entry;
    home_txn stale_entry;
    int owner;
    int old_owner;
    int at;
    int blocked;
    owner = rel(-4);
    old_owner = rel(6);
    line = line_in_bank(open - 1);
    ring.set_owner(line, old_owner);
    ring.write_percent = 100;
    take = ring.request(owner, RD_OWN, line);
    wait_replied(take);
    ring.write_percent = 50;
    written = ring.lines[line].value[owner];
    blocked = 1 - reply_lane(model.reg_mem_stop, home);
    at = arrival_for(owner, cycle + 80);

    // two reads of other lines keep the home active, so that it holds its return slots and
    // the older write-back's snoops leave at once
    void'(ring.request(rel(-2), RD_SHARED, line_in_bank(1), arrival_for(rel(-2), at - 66)));
    void'(ring.request(rel(-2), RD_SHARED, line_in_bank(2), arrival_for(rel(-2), at - 20)));
    writer = ring.request(owner, WR_BACK, line, at, 1);
    ring.block_from[blocked] = at + 2;
    ring.block_until[blocked] = at + 80;
    for (int i = 0; i < open; i++) begin
      at = arrival_for(rel(9 - i), at + 1);
      stale.push_back(ring.request(rel(9 - i), WR_BACK, line, at, 1));
    end
    at = arrival_for(rel(11), at + 1);
    read = ring.request(rel(11), RD_SHARED, line, at, 1);
    wait_replied(read);
    writer_entry = model_txn(writer);
    foreach (stale[i]) begin
      stale_entry = model_txn(stale[i]);
      if (writer_entry == null || stale_entry == null)
        bench_log::fail($sformatf("bench: younger write-back %0d of %0d was not still open when the older one could retire",
                                  i + 1, open));
      else if (!stale_entry.cancelled ||
               model.max_int(stale_entry.train_cycle[CW], stale_entry.train_cycle[CCW]) < writer_entry.mw_last + 6)
        bench_log::fail($sformatf("bench: younger write-back %0d of %0d was not still open when the older one could retire",
                                  i + 1, open));
    end
    if (reply_line(read) !== written)
      bench_log::fail($sformatf("read resting on %0d open write-backs did not return the older write-back's line", open));
    drain();
    ring.block_until[blocked] = 0;
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // F4: reads ordered up to the cycle in which the write-back's last MEM_WRITE beat is handed to
  // the lane are linked and take its line at once; later ones get the same line from memory
  task automatic write_back_hold(int offset, ref int delay);
    logic [39:0] line;
    logic [511:0] written;
    stim_txn writer;
    stim_txn read;
    home_txn entry;
    int writer_stop;
    int reader;
    int at;
    int handed;
    bit linked;
    writer_stop = rel(-3);
    reader = rel(-9);
    line = line_in_bank(offset & 3);

    // every run starts with the home idle, holding no response slot
    wait_cycles(100);
    ring.set_owner(line, writer_stop);
    written = ring.lines[line].value[writer_stop];
    at = arrival_for(writer_stop, cycle + 4);
    while (ring.rsv_of(home_lane(reader, home), (at + delay + offset + 2) % ROTATION))
      at = arrival_for(writer_stop, at + 1);
    writer = ring.request(writer_stop, WR_BACK, line, at, 1);
    read = null;
    if (delay >= 0)
      read = ring.request(reader, RD_SHARED, line, at + delay + offset, 1);
    wait_ordered(writer);
    while (memory_write_end(writer) < 0 && cycle < writer.ordered + 400)
      @(posedge clk);
    handed = memory_write_end(writer) - 1;
    if (read == null) begin
      delay = handed - writer.ordered;
      drain();
      return;
    end
    wait_replied(read);
    entry = model_txn(read);
    if (read.ordered - handed != offset)
      bench_log::fail($sformatf("bench: read ordered %0d cycles after the last MEM_WRITE beat was handed over, not %0d",
                                read.ordered - handed, offset));
    linked = 0;
    if (entry != null)
      linked = before_trains(entry, entry.reply_last);
    if (read.ordered <= handed && !linked)
      bench_log::fail($sformatf("read ordered %0d cycles before the last MEM_WRITE beat was handed over was not linked",
                                handed - read.ordered));
    if (reply_line(read) !== written)
      bench_log::fail($sformatf("read ordered %0d cycles after the last MEM_WRITE beat was handed over did not return the written line",
                                read.ordered - handed));
    drain();
  endtask

  // DR-25: a writer that does not own the line sends its beats and then answers NONE, which rule S3
  // forbids. A read arriving while the beats are buffered and the trains are out takes them and
  // keeps its reply; a read arriving after the cancel passes the write-back and gets memory's
  // line. The cancelled write-back counts one protocol error when it retires.
  task automatic early_writer_beats(int bank);
    logic [39:0] line;
    logic [511:0] sent;
    logic [511:0] kept;
    stim_txn writer;
    stim_txn first;
    stim_txn second;
    home_txn entry;
    logic [31:0] value;
    int writer_stop;
    line = line_in_bank(bank);
    kept = ring.memory_line(line);
    sent = {random_beat(), random_beat()};
    writer_stop = rel(4);
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_snooped(writer);
    for (int beat = 0; beat < 2; beat++)
      ring.queue_beat(writer_stop, WB_DATA, home, writer.home_tag, beat, sent[256 * beat +: 256], cycle);
    entry = model_txn(writer);
    if (entry != null)
      while (!(entry.wb_in[0] && entry.wb_in[1]) && cycle < writer.ordered + 200)
        @(posedge clk);
    first = ring.request(rel(-1), RD_SHARED, line, arrival_for(rel(-1), cycle + 2), 1);
    wait_replied(first);
    if (entry != null)
      while (!entry.decided && cycle < writer.ordered + 400)
        @(posedge clk);
    second = ring.request(rel(-6), RD_SHARED, line, arrival_for(rel(-6), cycle + 8), 1);
    wait_replied(second);
    if (entry == null)
      bench_log::fail("bench: the write-back with early writer's beats was not seen");
    else if (!entry.cancelled || first.ordered >= model.max_int(entry.train_cycle[CW], entry.train_cycle[CCW]))
      bench_log::fail("bench: the first read did not arrive before the write-back was cancelled");
    if (reply_line(first) !== sent)
      bench_log::fail("read that took a write-back's early beats before its cancel did not keep them");
    if (reply_line(second) !== kept)
      bench_log::fail("read after a write-back cancelled with early beats did not return memory's line");
    drain();
    cfg_read(REG_ERROR_STATUS, value);
    if (value[15:0] != 16'h0100)
      bench_log::fail($sformatf("ERROR_STATUS reads stray %0d protocol %0d after a write-back cancelled with early beats, expected 0 and 1",
                                value[7:0], value[15:8]));
    cfg_write(REG_ERROR_STATUS, 32'd0);
  endtask

  task automatic model_findings();
    int delay;
    stale_upgrade_with_owner();
    stale_upgrade_no_owner();
    buffered_own();
    open_search(1);
    open_search(2);
    open_search(3);
    early_writer_beats(1);
    early_writer_beats(2);
    delay = -1;
    write_back_hold(0, delay);
    for (int offset = -2; offset <= 2; offset++)
      write_back_hold(offset, delay);
  endtask

  task automatic review_cases();
    int none [2];
    int late [2];
    int both_late [2];
    none = '{0, 0};
    shared_memory_tag();
    read_behind_new_owner(RD_OWN, 1, 0);
    read_behind_new_owner(RD_OWN, 40, 0);
    read_behind_new_owner(UPGRADE, 40, 0);
    read_behind_new_owner(RD_OWN, 1, 1);
    read_behind_new_owner(RD_OWN, 20, 1);
    stale_write_back(1, 1);
    stale_write_back(1, 70);
    stale_write_back(0, 1);
    late = '{0, 25};
    owner_and_memory_beats(late, none, "O0M0M1O1");
    late = '{20, 20};
    both_late = '{0, 15};
    owner_and_memory_beats(late, both_late, "M0O0O1M1");
    late = '{25, 25};
    owner_and_memory_beats(late, none, "M0M1O0O1");
  endtask

  // Every read entry behind every entry of a line holder: a write-back whose writer keeps its
  // beats, then up to 23 reads of its line from other stops, all waiting for it. The writer
  // then lets its beats go and each read must take them. Entries below the holder hold other
  // held write-backs.
  task automatic chain_sweep();
    stim_txn fillers [$];
    stim_txn holder [4];
    stim_txn reads [$];
    int writer [4];
    int last;
    int count;
    model.stuck_checks = 0;
    drain();
    for (int e = 0; e < model.entries - 1; e++) begin
      last = (e + 23 < model.entries - 1) ? e + 23 : model.entries - 1;
      for (int bank = 0; bank < 4; bank++) begin
        writer[bank] = rel(3 * bank + e);
        holder[bank] = held_filler(bank, writer[bank]);
      end
      for (int bank = 0; bank < 4; bank++)
        expect_entry(holder[bank], bank, e, "held write-back");
      reads.delete();
      for (int bank = 0; bank < 4; bank++) begin
        count = 0;
        for (int stop = 0; stop < STOPS && e + 1 + count <= last; stop++)
          if (stop != writer[bank]) begin
            reads.push_back(ring.request(stop, RD_SHARED, holder[bank].line));
            count++;
          end
      end
      foreach (reads[i])
        wait_ordered(reads[i]);
      foreach (reads[i])
        wait_snooped(reads[i]);
      wait_cycles(4);
      foreach (reads[i]) begin
        home_txn entry;
        entry = model_txn(reads[i]);
        if (entry != null)
          if (entry.entry <= e || entry.entry > last || entry.pred == null)
            bench_log::fail($sformatf("bench: read of the chain sweep took bank %0d entry %0d, not one linked above %0d",
                                      entry.bank, entry.entry, e));
      end
      for (int bank = 0; bank < 4; bank++)
        ring.release_beats(holder[bank], cycle);
      foreach (reads[i])
        wait_replied(reads[i]);

      // the write-back's entry takes a held write-back once the write-back has retired
      for (int bank = 0; bank < 4; bank++)
        while (memory_write_end(holder[bank]) < 0 && cycle < holder[bank].ordered + 800)
          @(posedge clk);
      wait_cycles(6);
      for (int bank = 0; bank < 4; bank++) begin
        fillers.push_back(held_filler(bank, rel(-1 - bank)));
        expect_entry(fillers[$], bank, e, "held write-back");
      end
      foreach (reads[i])
        wait_complete(reads[i]);
      wait_cycles(12);
    end
    foreach (fillers[i])
      ring.release_beats(fillers[i], cycle);
    drain(6000);
    model.stuck_checks = 1;
  endtask

  task automatic test_conflict();
    int delay;
    int ignored;
    int readers [3];

    // reads ordered from 4 cycles before a write-back's earliest retire to 3 after it
    write_back_then_read(0, 0, -1, 0, 0, delay);
    $display("note MEM_WRITE ends %0d cycles after the writer's train", delay);
    for (int offset = -3; offset <= 4; offset++)
      write_back_then_read((offset + 4) % 4, offset, delay, (offset % 2 == 0) ? RD_OWN : RD_SHARED,
                           (offset % 2 == 0) ? rel(8) : rel(-9), ignored);

    // the same around an upgrade's retire
    upgrade_then_read(0, -1, delay);
    for (int offset = -2; offset <= 3; offset++)
      upgrade_then_read(offset, delay, ignored);

    // two upgrades a cycle apart from two sharers, across and along a lane
    two_upgrades(rel(4), rel(-6), 1);
    two_upgrades(rel(-2), rel(-8), 1);
    two_upgrades(rel(3), rel(7), 2);
    two_upgrades(rel(10), rel(-10), 0);

    // a write-back then three reads a cycle apart, with the writer near and far
    readers[0] = rel(10);
    readers[1] = rel(14);
    readers[2] = rel(20);
    write_back_then_reads(rel(2), readers, 1);
    readers[0] = rel(-4);
    readers[1] = rel(6);
    readers[2] = rel(12);
    write_back_then_reads(rel(11), readers, 1);
    readers[0] = rel(1);
    readers[1] = rel(23);
    readers[2] = rel(5);
    write_back_then_reads(rel(-11), readers, 2);

    review_cases();
    model_findings();
    chain_sweep();
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // DR-1: an owner close by and a slow memory far away; the entry must not be reused before
  // memory's beats are in
  task automatic slow_memory_reuse(int bank);
    logic [39:0] line;
    stim_txn read;
    stim_txn next [$];
    int mem_ready;
    int mem_arrival;
    int owner_stop;
    owner_stop = rel(2);
    line = line_in_bank(bank);
    ring.set_owner(line, owner_stop);
    read = ring.request(rel(5), RD_SHARED, line);
    wait_ordered(read);

    // one request for the bank circulates from the reply on
    wait_replied(read);
    next.push_back(ring.request(rel(-1), RD_SHARED, line_in_bank(bank)));
    mem_ready = -1;
    while (mem_ready < 0 && cycle < read.ordered + 400) begin
      foreach (ring.queues[model.reg_mem_stop].beats[i])
        if (ring.queues[model.reg_mem_stop].beats[i].header.tag == read.home_tag)
          mem_ready = ring.queues[model.reg_mem_stop].beats[i].ready;
      @(posedge clk);
    end
    mem_arrival = mem_ready + 46 - 2 * hop_of(home_lane(model.reg_mem_stop, home), model.reg_mem_stop, home);
    for (int p = mem_arrival - 2; p <= mem_arrival + 8; p++) begin
      int stop;
      stop = unmarked_stop(p, rel(-1), rel(1));
      if (p > cycle + 1)
        next.push_back(ring.request(stop, RD_SHARED, line_in_bank(bank), p, 1));
    end
    foreach (next[i])
      wait_replied(next[i], 6000);
    drain(6000);
  endtask

  // DR-1 on every entry of every bank: reads that name an owner close by while memory is slow
  // and far, so that each reply leaves long before memory's beats. An entry that retired before
  // them would count them as stray.
  task automatic owner_sweep();
    stim_txn reads [$];
    bit [31:0] seen [4];
    home_txn entry;
    logic [39:0] line;
    int at;
    int pick;
    int stop;
    drain();
    at = cycle + 60;
    pick = 0;
    for (int e = 0; e < model.entries; e++)
      for (int bank = 0; bank < 4; bank++) begin
        // the first request makes the home claim its response slots
        at = (e == 0 && bank == 1) ? at + 50 : at + 1;
        stop = stop_for(at, pick++);
        line = line_in_bank(bank);
        ring.set_owner(line, (stop == rel(2)) ? rel(3) : rel(2));
        reads.push_back(ring.request(stop, (e % 2 == 0) ? RD_SHARED : RD_OWN, line, at, 1));
      end
    foreach (reads[i])
      wait_replied(reads[i]);
    seen = '{0, 0, 0, 0};
    foreach (reads[i]) begin
      entry = model_txn(reads[i]);
      if (entry != null)
        if (entry.bank >= 0)
          seen[entry.bank][entry.entry] = 1;
    end
    for (int bank = 0; bank < 4; bank++)
      if (seen[bank] != 32'hffffffff)
        bench_log::fail($sformatf("bench: owner sweep reached entries %08h of bank %0d only", seen[bank], bank));
    drain(6000);
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  task automatic test_reuse();
    ring.mem_latency = 128;
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    cfg_write(REG_ENTRY_LIMIT, 32'd1);
    for (int bank = 0; bank < 4; bank++)
      slow_memory_reuse(bank);
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
    owner_sweep();
    ring.mem_latency = 54;

    // light traffic with gaps over 64 cycles, and foreign trains in the response slots
    ring.foreign_rsp_rate = 400;
    for (int i = 0; i < 14; i++) begin
      stim_txn txn;
      logic [39:0] line;
      int stop;
      line = line_in_bank(i % 4);
      stop = $urandom_range(STOPS - 1);
      case (i % 3)
        0: txn = ring.request(stop, RD_OWN, line);
        1: begin
          ring.add_sharer(line, stop);
          txn = ring.request(stop, UPGRADE, line);
        end
        default: begin
          ring.set_owner(line, stop);
          txn = ring.request(stop, WR_BACK, line);
        end
      endcase
      wait_ordered(txn);
      drain();
      wait_cycles(65 + $urandom_range(80));
    end
    ring.foreign_rsp_rate = 0;
  endtask

  // every stop as requester, owner, sharer and writer, with memory at the antipode and an owner
  // in the home's own core
  task automatic test_reach();
    stim_txn txns [$];
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    for (int stop = 0; stop < STOPS; stop++) begin
      logic [39:0] line;
      line = line_in_bank(stop % 4);
      ring.set_owner(line, wrap(stop + 7));
      txns.push_back(ring.request(stop, RD_SHARED, line));
      line = line_in_bank((stop + 1) % 4);
      if (stop != home)
        ring.set_owner(line, home);
      txns.push_back(ring.request(stop, RD_OWN, line));
      line = line_in_bank((stop + 2) % 4);
      ring.add_sharer(line, stop);
      ring.add_sharer(line, wrap(stop + 5));
      txns.push_back(ring.request(stop, UPGRADE, line));
      line = line_in_bank((stop + 3) % 4);
      ring.add_sharer(line, wrap(stop + 9));
      txns.push_back(ring.request(stop, UPGRADE, line));
      line = line_in_bank(stop % 4);
      ring.set_owner(line, stop);
      txns.push_back(ring.request(stop, WR_BACK, line));
      line = line_in_bank((stop + 1) % 4);
      txns.push_back(ring.request(stop, RD_SHARED, line));
      if (stop % 6 == 5)
        drain();
    end
    drain();
    foreach (txns[i])
      if (!txns[i].replied)
        bench_log::fail($sformatf("%s from stop %0d was not answered (inserted %0d, ordered %0d)", kind_name(txns[i].kind),
                                  txns[i].requester, txns[i].inserted, txns[i].ordered));
    for (int i = 0; i < txns.size(); i += 6)
      if (txns[i + 2].reply_kind != COMPLETE || txns[i + 3].reply_kind != RETRY)
        bench_log::fail($sformatf("upgrades from stop %0d got %s and %s", i / 6, beat_kind_name(txns[i + 2].reply_kind),
                                  beat_kind_name(txns[i + 3].reply_kind)));

    // every entry of every bank in each place of a chain
    for (int base = 0; base < 9; base++)
      if (base < 3 || base > 5) begin
        entry_sweep(base, WR_BACK);
        entry_sweep(base, UPGRADE);
      end
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // a requester whose lane brings an unmarked slot to the home in cycle at
  function automatic int stop_for(int at, int pick);
    int lane;
    lane = pick % 2;
    if (ring.rsv_of(lane, (at + 2) % ROTATION))
      lane = 1 - lane;
    return (lane == CW) ? rel(12 + (pick / 2) % 12) : rel(1 + (pick / 2) % 11);
  endfunction

  // Every entry of every bank in each place of a chain on one line. The chain starts with a line
  // holder whose line comes late: a write-back, or an UPGRADE from a stop that lost its copy with
  // an owner named. A read follows it (RD_SHARED behind a write-back, RD_OWN behind an UPGRADE),
  // then a write-back from a stop without the line, and a read that arrives once that one is
  // known cancelled. The entries below base and above the chains hold reads of other lines. Each
  // bank's requests arrive in entry order while nothing retires, so the lowest free entry is the
  // planned one.
  task automatic entry_sweep(int base, int holder_kind);
    localparam int CHAINS = 8;
    logic [39:0] chain_line [4][CHAINS];
    int writer [4][CHAINS];
    int reader [4][CHAINS];
    logic [511:0] held [4][CHAINS];
    stim_txn planned [4][32];
    stim_txn second_read [4][CHAINS];
    int at;
    int pick;
    int place;
    int chain;
    home_txn entry;
    ring.writer_delay = 300;
    ring.owner_delay = '{150, 150};
    ring.mem_latency = 128;
    ring.write_percent = 100;
    at = cycle + 60;
    pick = base;
    for (int e = 0; e < model.entries; e++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int stop;
        logic [39:0] line;

        // the first request makes the home claim its response slots, so that the rest are
        // ordered one a cycle
        at = (e == 0 && bank == 1) ? at + 50 : at + 1;
        stop = stop_for(at, pick++);
        place = (e >= base && e < base + 3 * CHAINS) ? (e - base) % 3 : -1;
        chain = (e - base) / 3;
        case (place)
          0: begin
            line = line_in_bank(bank);
            chain_line[bank][chain] = line;
            if (holder_kind == WR_BACK) begin
              writer[bank][chain] = stop;
              ring.set_owner(line, stop);
            end else begin
              writer[bank][chain] = wrap(stop + 7);
              ring.set_owner(line, writer[bank][chain]);
            end
            held[bank][chain] = ring.lines[line].value[writer[bank][chain]];
            planned[bank][e] = ring.request(stop, holder_kind, line, at, 1);
          end
          1: begin
            if (stop == writer[bank][chain])
              stop = stop_for(at, pick++ + 2);
            reader[bank][chain] = stop;
            planned[bank][e] = ring.request(stop, (holder_kind == WR_BACK) ? RD_SHARED : RD_OWN,
                                            chain_line[bank][chain], at, 1);
          end
          2: begin
            while (stop == writer[bank][chain] || stop == reader[bank][chain])
              stop = stop_for(at, pick++ + 2);
            planned[bank][e] = ring.request(stop, WR_BACK, chain_line[bank][chain], at, 1);
          end
          default: planned[bank][e] = ring.request(stop, RD_SHARED, line_in_bank(bank), at, 1);
        endcase
      end
    end

    // the second reads, once every stale write-back has its trains
    while (cycle < at + 70)
      @(posedge clk);
    for (int bank = 0; bank < 4; bank++)
      for (int c = 0; c < CHAINS; c++) begin
        int stop;

        // the new owner of an RD_OWN holds the line modified and sends no read for it
        stop = stop_for(cycle + 60, pick++);
        if (stop == reader[bank][c])
          stop = stop_for(cycle + 60, pick++);
        second_read[bank][c] = ring.request(stop, RD_SHARED, chain_line[bank][c]);
      end
    for (int bank = 0; bank < 4; bank++)
      for (int e = 0; e < model.entries; e++) begin
        wait_ordered(planned[bank][e]);
        entry = model_txn(planned[bank][e]);
        if (entry != null)
          if (entry.bank != bank || entry.entry != e)
            bench_log::fail($sformatf("bench: sweep request for bank %0d entry %0d took bank %0d entry %0d", bank, e,
                                      entry.bank, entry.entry));
      end
    for (int bank = 0; bank < 4; bank++)
      for (int c = 0; c < CHAINS; c++) begin
        logic [511:0] latest;
        wait_replied(planned[bank][base + 3 * c + 1]);
        wait_replied(second_read[bank][c]);
        latest = (holder_kind == WR_BACK) ? held[bank][c] : ring.lines[chain_line[bank][c]].value[reader[bank][c]];
        if (reply_line(planned[bank][base + 3 * c + 1]) !== held[bank][c])
          bench_log::fail($sformatf("read in bank %0d entry %0d behind %s did not return its line", bank,
                                    base + 3 * c + 1, kind_name(holder_kind)));
        if (reply_line(second_read[bank][c]) !== latest)
          bench_log::fail($sformatf("read behind the cancelled write-back in bank %0d entry %0d did not return the line %s",
                                    bank, base + 3 * c + 2, (holder_kind == WR_BACK) ? "written back" : "of the new owner"));
      end
    ring.writer_delay = 0;
    ring.owner_delay = '{0, 0};
    ring.mem_latency = 54;
    ring.write_percent = 50;
    drain(6000);

    // a retried UPGRADE's owner line reached memory
    if (holder_kind == UPGRADE)
      for (int bank = 0; bank < 4; bank++)
        for (int c = 0; c < CHAINS; c++)
          if (ring.memory_line(chain_line[bank][c]) !== held[bank][c])
            bench_log::fail($sformatf("memory lacks the owner's line of the retried UPGRADE in bank %0d entry %0d", bank,
                                      base + 3 * c));
  endtask

  task automatic stress_lines(int count, int banks);
    ring.stress_lines.delete();
    for (int i = 0; i < count; i++)
      ring.stress_lines.push_back(line_in_bank(i % banks));
  endtask

  task automatic test_config();
    logic [31:0] value;
    int ordered_before;
    stress_lines(24, 4);
    ring.stress_rate = 150;
    ring.foreign_req_rate = 6;
    ring.foreign_beat_rate = 6;
    ring.foreign_rsp_rate = 100;
    wait_cycles(300);
    cfg_write(REG_HASH_SEL, 32'd1);
    wait_cycles(300);
    cfg_write(REG_R_CW, 32'd40);
    cfg_write(REG_R_CCW, 32'd61);
    wait_cycles(300);
    cfg_write(REG_MEM_STOP, 32'(rel(6)));
    wait_cycles(200);

    // the limit written from a stop of each lane
    cfg_stop = rel(-3);
    cfg_write(REG_ENTRY_LIMIT, 32'd4);
    expect_register(REG_ENTRY_LIMIT, 32'd4);
    cfg_stop = rel(3);
    cfg_write(REG_ENTRY_LIMIT, 32'd2);
    expect_register(REG_ENTRY_LIMIT, 32'd2);
    wait_cycles(200);
    cfg_write(REG_ENTRY_LIMIT, 32'd0);
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries + 1));
    cfg_write(REG_ENTRY_LIMIT, 32'd63);
    expect_register(REG_ENTRY_LIMIT, 32'd2);
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
    cfg_write(REG_HASH_SEL, 32'd0);
    cfg_write(REG_R_CW, 32'd8);
    wait_cycles(200);
    cfg_read(REG_ORDERED_COUNT, value);
    cfg_read(REG_BOUNCED_COUNT, value);
    cfg_write(REG_R_CW, 32'd63);
    cfg_write(REG_MEM_STOP, 32'(rel(-9)));
    cfg_write(REG_HASH_SEL, 32'h3);
    wait_cycles(300);
    cfg_write(REG_BOUNCED_COUNT, 32'd0);
    cfg_write(REG_IDLE_DELAY, 32'd40);
    cfg_read(REG_ERROR_STATUS, value);
    ring.stress_rate = 0;
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
    drain();

    // with the slice quiet every register reads exactly
    expect_register(REG_ID, model.id_value());
    expect_register(REG_MEM_STOP, 32'(rel(-9)));
    expect_register(REG_R_CW, 32'd63);
    expect_register(REG_R_CCW, 32'd61);
    expect_register(REG_HASH_SEL, 32'd1);
    expect_register(REG_ENTRY_LIMIT, 32'(model.entries));
    expect_register(REG_IDLE_DELAY, 32'd40);
    expect_register(REG_ERROR_STATUS, 32'd0);
    ordered_before = model.count_events(0, model.clear_hi[0] + 1, cycle);
    expect_register(REG_ORDERED_COUNT, 32'(ordered_before));
    cfg_write(REG_ORDERED_COUNT, 32'd5);
    expect_register(REG_ORDERED_COUNT, 32'd0);
    cfg_write(REG_ID, 32'hffff_ffff);
    expect_register(REG_ID, model.id_value());
    cfg_write(12, 32'h1234);
    expect_register(12, 32'd0);
    expect_register(255, 32'd0);
    cfg_write(REG_IDLE_DELAY, 32'h1ff);
    expect_register(REG_IDLE_DELAY, 32'hff);
    cfg_write(REG_IDLE_DELAY, 32'd16);
    expect_register(REG_CLAIM_LIMIT, 32'd48);
    cfg_write(REG_CLAIM_LIMIT, 32'd2);
    cfg_write(REG_CLAIM_LIMIT, 32'd0);
    cfg_write(REG_CLAIM_LIMIT, 32'd49);
    expect_register(REG_CLAIM_LIMIT, 32'd2);
    claim_limit_set = cycle;
    cfg_write(REG_R_CW, 32'd48);
    cfg_write(REG_R_CCW, 32'd52);
    stress_lines(8, 2);
    ring.stress_rate = 200;
    wait_cycles(300);
    ring.stress_rate = 0;
    drain();
  endtask

  // Traffic placed in the slots that reach the home in cycle at: another home's train and snoop
  // and a beat for the home in one lane, a beat for another stop in the other, whose request slot
  // is left for a request for the home.
  task automatic cross_reset(int at, int lane);
    slot_t slot;
    int other;
    other = 1 - lane;

    // the stops keep the slot free only once it has left the home, 46 cycles before it returns
    if (at < cycle + ROTATION)
      bench_log::fail($sformatf("bench: traffic for cycle %0d placed too late to keep its slot free", at));

    slot = '0;
    slot.req.valid = 1;
    slot.req.kind = 4'(SNP_OWN);
    slot.req.src = 5'(stop_at(lane, 20, home));
    slot.req.dest = 5'(stop_at(lane, 3, home));
    slot.req.tag = 8'(at);
    slot.req.line = line_in_bank(0);
    slot.req.attr = 16'h1234;
    slot.rsp = 24'h9a6a59 ^ 24'(at);
    slot.claim = {1'b1, 5'(stop_at(lane, 9, home))};
    ring.claim_homes[stop_at(lane, 9, home)] = 1;
    slot.dhdr.valid = 1;
    slot.dhdr.kind = 3'(MEM_DATA);
    slot.dhdr.src = 5'(stop_at(lane, 6, home));
    slot.dhdr.dest = 5'(home);
    slot.dhdr.tag = {1'b0, 2'd1, 5'd30};
    slot.data = random_beat();
    ring.placed[lane][at] = slot;
    slot = '0;
    slot.dhdr.valid = 1;
    slot.dhdr.kind = 3'(DATA_SHARED);
    slot.dhdr.src = 5'(stop_at(other, 15, home));
    slot.dhdr.dest = 5'(stop_at(other, 4, home));
    slot.dhdr.tag = 8'(at);
    slot.data = random_beat();
    ring.placed[other][at] = slot;
  endtask

  task automatic test_reset();
    stim_txn early [3];
    stim_txn crossing;
    logic [31:0] value;
    int start;
    int raised;
    ring.mem_latency = 128;
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    cfg_write(REG_R_CW, 32'd44);
    cfg_write(REG_HASH_SEL, 32'd1);
    cfg_write(REG_IDLE_DELAY, 32'd9);
    cfg_write(REG_ENTRY_LIMIT, 32'd20);
    stress_lines(20, 4);
    ring.stress_rate = 300;
    wait_cycles(400);
    ring.stress_rate = 0;
    wait_cycles(150);

    // reads outstanding when the reset arrives
    for (int i = 0; i < 6; i++)
      void'(ring.request(rel(3 * i + 1), RD_SHARED, line_in_bank(i % 4)));
    wait_cycles(30);

    // Other stops' traffic crosses the stop through the reset, placed also at the edges where the
    // reset starts and stops acting: F1 + 2 and F1 + 3 (sampled in cycles start + 2, start + 3),
    // E0 + 2 and E0 + 3 (raised + 1, raised + 2). Requests for the home sampled in reset pass and
    // come back a rotation later.
    reset_passes = '{0, 0, 0, 0, 0};
    start = cycle + 60;
    raised = start + RESET_CYCLES + 1;
    ring.foreign_req_rate = 30;
    ring.foreign_beat_rate = 30;
    ring.foreign_rsp_rate = 300;
    ring.foreign_from = start + 8;
    ring.foreign_until = raised - 60;
    crossing = ring.request(unmarked_stop(start + 2, rel(-1), rel(1)), RD_SHARED, line_in_bank(3), start + 2, 1);
    early[0] = ring.request(unmarked_stop(raised, rel(-1), rel(1)), RD_SHARED, line_in_bank(0), raised, 1);
    early[1] = ring.request(unmarked_stop(raised + 1, rel(1), rel(-1)), RD_SHARED, line_in_bank(1), raised + 1, 1);
    early[2] = ring.request(unmarked_stop(raised + 2, rel(-1), rel(1)), RD_OWN, line_in_bank(2), raised + 2, 1);
    cross_reset(start + 2, 1 - crossing.lane);
    cross_reset(start + 3, CW);
    cross_reset(raised + 1, 1 - early[1].lane);
    cross_reset(raised + 2, 1 - early[2].lane);
    apply_reset(RESET_CYCLES, start);
    if (e0 != raised)
      bench_log::fail($sformatf("bench: reset released at edge %0d, not %0d", e0, raised));
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
    ring.foreign_from = 0;
    ring.foreign_until = 1 << 30;
    ring.mem_latency = 54;

    // the request sampled at E0 + 3 is ordered at once, those sampled before come back
    wait_replied(early[2]);
    if (early[2].ordered != e0 + 3)
      bench_log::fail($sformatf("request sampled at E0 + 3 ordered in cycle %0d, not %0d", early[2].ordered, e0 + 3));
    wait_replied(crossing);
    wait_replied(early[0]);
    wait_replied(early[1]);
    if (crossing.ordered <= start + 3 || early[0].ordered < e0 + ROTATION || early[1].ordered < e0 + ROTATION)
      bench_log::fail($sformatf("a request sampled in reset was taken: ordered %0d, %0d, %0d", crossing.ordered,
                                early[0].ordered, early[1].ordered));
    $display("note in reset passed %0d trains and %0d snoops of other homes, %0d requests for the home, %0d other beats, and dropped %0d beats for the home",
             reset_passes[0], reset_passes[1], reset_passes[2], reset_passes[4], reset_passes[3]);
    if (reset_passes[0] == 0 || reset_passes[1] == 0 || reset_passes[2] == 0 || reset_passes[3] == 0 ||
        reset_passes[4] == 0)
      bench_log::fail("bench: some kind of traffic did not cross the stop in reset");
    expect_register(REG_MEM_STOP, 32'd0);
    expect_register(REG_R_CW, 32'd48);
    expect_register(REG_R_CCW, 32'd52);
    expect_register(REG_HASH_SEL, 32'd0);
    expect_register(REG_ENTRY_LIMIT, 32'(model.entries));
    expect_register(REG_IDLE_DELAY, 32'd16);
    expect_register(REG_CLAIM_LIMIT, 32'd48);
    expect_register(REG_ORDERED_COUNT, 32'd4);
    expect_register(REG_BOUNCED_COUNT, 32'd0);

    // of the beats for the home, only the one sampled at E0 + 3 was taken, as a stray
    expect_register(REG_ERROR_STATUS, 32'd1);
    cfg_write(REG_ERROR_STATUS, 32'd0);

    // traffic again, and no beat from before the reset turns up
    ring.stress_rate = 300;
    wait_cycles(300);
    ring.stress_rate = 0;
    drain();
    expect_register(REG_ERROR_STATUS, 32'd0);

    // a reset while idle with scan mode raised inside it, and a configuration access first
    scan_in_reset = 1;
    apply_reset(RESET_CYCLES);
    scan_in_reset = 0;
    early[0] = ring.config_request(unmarked_stop(e0 + 2, rel(-1), rel(1)), CFG_RD, REG_ID, 0);
    early[0].arrive_at = e0 + 2;
    early[0].exact = 1;
    wait_replied(early[0]);
    drain();
  endtask

  task automatic test_idle();
    stim_txn txn;
    int idle_from;
    int quiet_from;
    drain();
    wait_cycles(40);
    if (!pwr_idle)
      bench_log::fail("pwr_idle low with the slice quiet");
    idle_from = cycle;
    $display("FIGURE idle_start_ns %0d", int'((idle_from + 1) * period_ns));
    wait_cycles(800);
    $display("FIGURE idle_end_ns %0d", int'(cycle * period_ns));
    if (!pwr_idle || pwr_rise_cycle > idle_from)
      bench_log::fail("pwr_idle fell in the idle window");

    // passing traffic does not wake the home
    ring.foreign_req_rate = 40;
    ring.foreign_beat_rate = 40;
    ring.foreign_rsp_rate = 300;
    wait_cycles(300);
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
    if (!pwr_idle)
      bench_log::fail("pwr_idle fell with only passing traffic");

    // one request at a time under three idle delays
    for (int i = 0; i < 3; i++) begin
      int delay;
      delay = (i == 0) ? 4 : (i == 1) ? 200 : 16;
      cfg_write(REG_IDLE_DELAY, 32'(delay));
      drain();
      wait_cycles(delay + 30);
      txn = ring.request(rel(6), RD_SHARED, line_in_bank(i));
      wait_replied(txn);
      drain();
      quiet_from = cycle;
      wait_cycles(delay + 30);

      // the slots held for the request's snoops can keep the home busy for longer
      while (cycle < idle_bound())
        @(posedge clk);
      if (!pwr_idle)
        bench_log::fail($sformatf("pwr_idle low %0d cycles after the slice went quiet, IDLE_DELAY %0d",
                                  cycle - quiet_from, delay));
    end
    held_slots_drain();
  endtask

  // DR-32: a home busy long enough to hold every free response slot of both lanes, then quiet. Trains
  // and memory beats return within about 20 cycles of the last snoop, so that every other quiet
  // condition holds long before the slots are released.
  task automatic held_slots_drain();
    int stops [4];
    int busy_from;
    int snoop_last;
    int bound;
    stops = '{rel(3), rel(-4), rel(9), rel(-10)};
    cfg_write(REG_R_CW, 32'd8);
    cfg_write(REG_R_CCW, 32'd8);
    cfg_write(REG_MEM_STOP, 32'(rel(1)));
    expect_register(REG_CLAIM_LIMIT, 32'd48);
    ring.mem_latency = 10;
    drain();

    // a read every 6 cycles keeps a snoop waiting at least once a rotation
    busy_from = cycle;
    for (int i = 0; cycle < busy_from + 900; i++) begin
      void'(ring.request(stops[i % 4], RD_SHARED, line_in_bank(i % 4)));
      wait_cycles(6);
    end
    $display("bench: home %0d busy from cycle %0d to %0d holds %0d cw and %0d ccw response slots, other homes %0d and %0d",
             home, busy_from, cycle, held_count(CW, cycle), held_count(CCW, cycle), foreign_count(CW, cycle),
             foreign_count(CCW, cycle));

    // Claims from the random start state that name another stop stay on the ring for good, since
    // no stop model owns them. Only the 8 blank cycles after power-up let them in.
    for (int lane = 0; lane < 2; lane++) begin
      if (held_count(lane, cycle) + foreign_count(lane, cycle) != ROTATION)
        bench_log::fail($sformatf("home busy for 900 cycles holds %0d %s response slots and other homes %0d, CLAIM_LIMIT 48",
                                  held_count(lane, cycle), lane_name(lane), foreign_count(lane, cycle)));
      if (foreign_count(lane, cycle) > 8)
        bench_log::fail($sformatf("bench: other homes hold %0d %s response slots", foreign_count(lane, cycle),
                                  lane_name(lane)));
    end

    drain();
    bound = idle_bound();
    while ((!pwr_idle || held_count(CW, cycle) + held_count(CCW, cycle) > 0) && cycle <= bound)
      @(posedge clk);
    snoop_last = last_snoop();
    $display("bench: last snoop in cycle %0d, last activity seen in cycle %0d", snoop_last, last_activity());
    $display("bench: last response slot released in cycle %0d, pwr_idle rose in cycle %0d, latest rise %0d",
             held_last, pwr_rise_cycle, bound);
    if (held_last > snoop_last + 95)
      bench_log::fail($sformatf("last response slot released in cycle %0d, %0d cycles after the last snoop", held_last,
                                held_last - snoop_last));
    if (!pwr_idle)
      bench_log::fail($sformatf("pwr_idle still low in cycle %0d after the held slots were released", cycle));
    else if (pwr_rise_cycle < held_last + model.reg_idle_delay)
      bench_log::fail($sformatf("pwr_idle rose in cycle %0d, with the last response slot released in cycle %0d",
                                pwr_rise_cycle, held_last));
    if (held_last < last_activity() + model.reg_idle_delay + 24)
      bench_log::fail($sformatf("bench: last response slot released in cycle %0d, before the other conditions let pwr_idle rise",
                                held_last));
    ring.mem_latency = 54;
  endtask

  // a beat of that kind and home tag still waits at some stop
  function automatic bit beats_for(logic [7:0] tag, int kind);
    foreach (ring.queues[stop])
      foreach (ring.queues[stop].beats[i])
        if (ring.queues[stop].beats[i].header.tag == tag && int'(ring.queues[stop].beats[i].header.kind) == kind)
          return 1;
    return 0;
  endfunction

  task automatic expect_errors(int stray, int protocol);
    logic [31:0] value;
    drain();
    cfg_read(REG_ERROR_STATUS, value);
    if (int'(value[7:0]) != stray || int'(value[15:8]) != protocol)
      bench_log::fail($sformatf("ERROR_STATUS reads stray %0d protocol %0d, expected %0d and %0d", value[7:0],
                                value[15:8], stray, protocol));
  endtask

  // DR-24, DR-25: another stop answers a write-back's snoop OWNER, which only its writer may do.
  // The train and each beat that stop sends are protocol errors, and the write-back, cancelled
  // or not, waits for no owner's beat and retires; a request for its bank then takes its entry.
  task automatic write_back_named_owner(int bank, bit cancelled, bit owner_beats);
    logic [39:0] line;
    logic [511:0] unwritten;
    logic [511:0] written;
    stim_txn writer;
    stim_txn follower;
    home_txn entry;
    int writer_stop;
    int other_owner;
    int matched;
    writer_stop = rel(5);
    other_owner = rel(-7);
    line = line_in_bank(bank);
    if (!cancelled)
      ring.set_owner(line, writer_stop);
    unwritten = ring.memory_line(line);
    written = unwritten;
    if (!cancelled)
      written = ring.lines[line].value[writer_stop];
    matched = ring.mem_writes_matched;
    writer = ring.request(writer_stop, WR_BACK, line);
    writer.second_owner = other_owner;
    wait_snooped(writer);
    if (owner_beats)
      for (int beat = 0; beat < 2; beat++)
        ring.queue_beat(other_owner, OWNER_DATA, home, writer.home_tag, beat, random_beat(), cycle + 2 * beat);
    drain();
    entry = model_txn(writer);
    if (entry == null)
      bench_log::fail("bench: the write-back naming another owner was not seen");
    else if (entry.cancelled != cancelled || entry.owner_named)
      bench_log::fail($sformatf("bench: the write-back naming another owner was %s", entry.cancelled ? "cancelled" :
                                "not cancelled"));
    if (ring.mem_writes_matched != matched + (cancelled ? 0 : 2) || ring.memory_line(line) !== written)
      bench_log::fail($sformatf("%s write-back whose train names another owner%s wrote memory wrongly",
                                cancelled ? "cancelled" : "completed", owner_beats ? ", with its beats," : ""));
    follower = ring.request(rel(-2), RD_SHARED, line_in_bank(bank));
    if (entry != null)
      expect_entry(follower, entry.bank, entry.entry, "request after a write-back that named another owner");
    wait_replied(follower);
    drain();
  endtask

  // DR-26: an RD_OWN behind a write-back takes its buffered line although its own train names an
  // owner (a fault of that stop). It replies with the write-back's line, waits for the owner's and
  // memory's beats, uses neither, and counts no error.
  task automatic buffered_own_named_owner(int bank);
    logic [39:0] line;
    logic [511:0] written;
    stim_txn writer;
    stim_txn own;
    home_txn entry;
    int writer_stop;
    int other_owner;
    writer_stop = rel(1);
    other_owner = rel(9);
    line = line_in_bank(bank);
    ring.set_owner(line, writer_stop);
    written = ring.lines[line].value[writer_stop];
    writer = ring.request(writer_stop, WR_BACK, line);
    wait_ordered(writer);
    entry = model_txn(writer);
    if (entry != null)
      while (!(entry.wb_in[0] && entry.wb_in[1]) && cycle < writer.ordered + 200)
        @(posedge clk);
    own = ring.request(rel(-4), RD_OWN, line, arrival_for(rel(-4), cycle + 4), 1);
    own.second_owner = other_owner;
    wait_snooped(own);
    for (int beat = 0; beat < 2; beat++)
      ring.queue_beat(other_owner, OWNER_DATA, home, own.home_tag, beat, random_beat(), cycle + 2 * beat);
    wait_replied(own);
    entry = model_txn(own);
    if (entry == null)
      bench_log::fail("bench: the RD_OWN behind the write-back was not a buffered read naming an owner");
    else if (!entry.buffered || !entry.owner_named)
      bench_log::fail("bench: the RD_OWN behind the write-back was not a buffered read naming an owner");
    if (own.reply_kind != DATA_OWN || reply_line(own) !== written)
      bench_log::fail("buffered RD_OWN whose train names an owner did not reply with the write-back's line");
    drain();
  endtask

  task automatic test_errors();
    stim_txn txn;
    stim_txn blocker;
    logic [39:0] line;
    int stray;
    int protocol;
    ring.foreign_req_rate = 10;
    ring.foreign_beat_rate = 10;
    ring.foreign_rsp_rate = 150;

    // stray beats: entries that were never used
    for (int i = 0; i < 10; i++)
      ring.queue_beat(rel(i * 2 + 1), i % 3, home, 8'(32 * (i % 4) + 16 + i), i % 2, random_beat(), cycle + i);
    stray = 10;
    protocol = 0;
    expect_errors(stray, protocol);

    // a memory beat for an upgrade, while it waits for its trains
    line = line_in_bank(1);
    ring.add_sharer(line, rel(4));
    txn = ring.request(rel(4), UPGRADE, line);
    wait_snooped(txn);
    wait_cycles(10);
    ring.queue_beat(rel(-2), MEM_DATA, home, txn.home_tag, 0, random_beat(), cycle);
    wait_replied(txn);
    protocol++;
    if (txn.reply_kind != COMPLETE)
      bench_log::fail("upgrade with a stray memory beat did not complete");
    expect_errors(stray, protocol);

    // a writer's beat for a read, and a beat for a cancelled write-back behind a slow read
    ring.mem_latency = 128;
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    line = line_in_bank(2);
    ring.set_owner(line, rel(7));
    blocker = ring.request(rel(3), RD_OWN, line);
    wait_snooped(blocker);
    wait_cycles(4);
    ring.queue_beat(rel(-5), WB_DATA, home, blocker.home_tag, 1, random_beat(), cycle);
    protocol++;
    txn = ring.request(rel(7), WR_BACK, line);
    wait_snooped(txn);
    wait_cycles(model.reg_r[CCW] + 20);
    ring.queue_beat(rel(7), WB_DATA, home, txn.home_tag, 0, random_beat(), cycle);
    protocol++;
    wait_replied(blocker);
    ring.mem_latency = 54;
    expect_errors(stray, protocol);

    // two owners named, and code 3 in a train
    line = line_in_bank(3);
    ring.set_owner(line, rel(9));
    txn = ring.request(rel(-4), RD_SHARED, line);
    txn.second_owner = rel(-8);
    wait_replied(txn);
    protocol++;
    line = line_in_bank(0);
    ring.add_sharer(line, rel(2));
    ring.add_sharer(line, rel(-3));
    txn = ring.request(rel(2), UPGRADE, line);
    txn.bad_code_stop = rel(-6);
    wait_replied(txn);
    protocol++;
    if (txn.reply_kind != COMPLETE)
      bench_log::fail("code 3 in another stop's field changed an upgrade's outcome");
    line = line_in_bank(1);
    ring.add_sharer(line, rel(5));
    txn = ring.request(rel(5), UPGRADE, line);
    txn.bad_code_stop = rel(5);
    wait_replied(txn);
    protocol++;
    if (txn.reply_kind != RETRY)
      bench_log::fail("code 3 in the requester's field was not read as NONE");
    expect_errors(stray, protocol);

    // two owners named in trains that arrive in one cycle, in every bank
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
    cfg_write(REG_R_CCW, 32'(model.reg_r[CW]));
    for (int bank = 0; bank < 4; bank++) begin
      home_txn entry;
      line = line_in_bank(bank);
      ring.set_owner(line, rel(9));
      txn = ring.request(rel(-4), RD_SHARED, line);
      txn.second_owner = rel(-8);
      wait_replied(txn);
      protocol++;
      entry = model_txn(txn);
      if (entry == null)
        bench_log::fail("bench: the two trains of the two-owner read did not arrive in one cycle");
      else if (entry.train_cycle[CW] != entry.train_cycle[CCW])
        bench_log::fail("bench: the two trains of the two-owner read did not arrive in one cycle");
    end
    cfg_write(REG_R_CCW, 32'd52);
    expect_errors(stray, protocol);
    ring.foreign_req_rate = 10;
    ring.foreign_beat_rate = 10;
    ring.foreign_rsp_rate = 150;

    // DR-24, DR-25: trains of a write-back that name another stop as OWNER
    for (int i = 0; i < 4; i++) begin
      write_back_named_owner(i % 4, i < 2, i % 2 == 1);
      protocol += (i % 2 == 1) ? 3 : 1;
      expect_errors(stray, protocol);
    end

    // DR-26: a buffered RD_OWN whose train names an owner
    buffered_own_named_owner(2);
    expect_errors(stray, protocol);

    // both counts saturate, and a write clears them
    for (int i = 0; i < 300; i++)
      ring.queue_beat(rel(1 + i % 22), MEM_DATA, home, 8'(32 * (i % 4) + 16 + i % 8), i % 2, random_beat(),
                      cycle + i / 4);
    stray = 255;

    // memory beats for a write-back whose writer holds its beats
    blocker = held_filler(2, rel(6));
    wait_snooped(blocker);
    for (int i = 0; i < 260; i++)
      ring.queue_beat(rel(1 + i % 22), MEM_DATA, home, blocker.home_tag, i % 2, random_beat(), cycle + i / 4);
    while (beats_for(blocker.home_tag, MEM_DATA) && cycle < blocker.ordered + 2000)
      @(posedge clk);
    wait_cycles(60);
    ring.release_beats(blocker, cycle);
    protocol = 255;
    expect_errors(stray, protocol);
    cfg_write(REG_ERROR_STATUS, 32'd0);
    expect_errors(0, 0);
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
  endtask

  task automatic test_stress();
    logic [31:0] value;
    int count;

    // three other homes hold response slots before the traffic starts, and a few claims
    // name no stop
    ring.junk_claims(6);
    ring.claim_homes[rel(5)] = 1;
    ring.claim_homes[rel(-7)] = 1;
    ring.claim_homes[rel(13)] = 1;
    ring.claims_on = 1;
    wait_cycles(2 * ROTATION);
    stress_lines(28, 4);
    ring.stress_rate = 320;
    ring.foreign_req_rate = 6;
    ring.foreign_beat_rate = 6;
    ring.foreign_rsp_rate = 200;
    ring.write_percent = 70;
    cfg_write(REG_MEM_STOP, 32'($urandom_range(STOPS - 1)));
    wait_cycles(1500);
    ring.mem_latency = 90;
    cfg_write(REG_HASH_SEL, 32'd1);
    wait_cycles(1500);
    ring.stress_rate = 0;
    ring.foreign_req_rate = 0;
    ring.foreign_beat_rate = 0;
    ring.foreign_rsp_rate = 0;
    ring.claims_on = 0;
    $display("note foreign claims seen leaving the home %0d, slots claimed by the home cw %0d ccw %0d",
             ring.foreign_claims_seen, claims_taken[CW], claims_taken[CCW]);
    if (ring.foreign_claims_seen == 0)
      bench_log::fail("bench: no claim of another home passed the home");
    drain();
    count = model.count_events(0, model.clear_hi[0] + 1, cycle);
    expect_register(REG_ORDERED_COUNT, 32'(count));
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // DR-16: every unmarked slot of both lanes carries a request for this home while its banks
  // are full, so its snoops and configuration responses can leave only in marked slots
  task automatic flood(int claim_limit);
    stim_txn cfg;
    int ordered_before;
    int start;
    cfg_write(REG_CLAIM_LIMIT, 32'(claim_limit));
    claim_limit_set = cycle;
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    cfg_write(REG_ENTRY_LIMIT, 32'd3);
    ring.mem_latency = 128;
    ring.flood_on = 1;
    wait_cycles(2 * ROTATION);
    start = cycle;
    rsv_snoops = '{0, 0};
    rsv_cfg_rsps = 0;
    flood_gaps = '{0, 0};
    ordered_before = model.next_id;
    flood_window = 1;
    cfg = ring.config_request(rel(12), CFG_RD, REG_ENTRY_LIMIT, 0);
    wait_cycles(600);
    flood_window = 0;
    ring.flood_on = 0;
    $display("note flood: %0d ordered, %0d passed, snoops in marked slots cw %0d ccw %0d, CFG_RSP %0d, empty unmarked slots %0d %0d",
             model.next_id - ordered_before, model.count_events(1, start, cycle), rsv_snoops[CW], rsv_snoops[CCW],
             rsv_cfg_rsps, flood_gaps[CW], flood_gaps[CCW]);
    if (flood_gaps[CW] + flood_gaps[CCW] != 0)
      bench_log::fail("bench: unmarked request slots reached the home empty during the flood");
    if (model.count_events(1, start, cycle) == 0)
      bench_log::fail("bench: no candidate passed during the flood, so the banks were never full");
    if (rsv_snoops[CW] == 0 || rsv_snoops[CCW] == 0)
      bench_log::fail("no snoop left in a marked slot during the flood");
    // the specification bounds no wait of a stuck home, so with one slot only progress is checked
    if (model.next_id - ordered_before < ((claim_limit < 12) ? 1 : 12))
      bench_log::fail($sformatf("only %0d requests ordered in 600 cycles of flood", model.next_id - ordered_before));
    if (!cfg.replied && claim_limit >= 12)
      bench_log::fail("configuration read sent during the flood was not answered within it");
    drain(8000);
    if (!cfg.replied)
      bench_log::fail("configuration read sent during the flood was not answered");
    ring.mem_latency = 54;
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
    cfg_write(REG_CLAIM_LIMIT, 32'd48);
    claim_limit_set = cycle;
  endtask

  // Six write-backs ordered in quick succession become ready in turn, so their MEM_WRITE beats
  // queue up in the bank for one lane while a passing beat takes every fifth slot there. With no
  // beat arriving for the bank, the beats read behind a refused one must fill every free slot
  // until the last has left. Six is as many as an idle home's snoop queues take in a row, and
  // refusals five slots apart let the output buffer drain, which is where a late refill shows.
  // Held write-backs in the lowest entries move the burst up to entries below to below + 5, so
  // that each entry also becomes ready while its bank reads another transfer.
  // Without passing beats the lane takes every beat, so the buffer holds none in reserve and a
  // cycle in which the bank reads nothing shows as an empty slot.
  task automatic refused_burst(int bank, int lane, int below = 0, bit passing = 1);
    stim_txn writers [$];
    stim_txn fillers [$];
    home_txn entry;
    int arrival [6];
    logic [39:0] line;
    int first;
    int start;
    cfg_write(REG_MEM_STOP, 32'(rel((lane == CW) ? 6 : -6)));
    drain();
    for (int i = 0; i < below; i++)
      fillers.push_back(held_filler(bank, rel(2 + i % 8)));
    foreach (fillers[i]) begin
      wait_snooped(fillers[i]);
      entry = model_txn(fillers[i]);
      if (entry != null)
        if (entry.bank != bank || entry.entry >= below)
          bench_log::fail($sformatf("bench: held write-back %0d below the burst took bank %0d entry %0d", i,
                                    entry.bank, entry.entry));
    end

    // one writer, so that its beats reach the bank in one lane and never meet
    first = arrival_for(rel(-1), cycle + 8);
    for (int i = 0; i < 6; i++) begin
      arrival[i] = arrival_for(rel(-1), (i == 0) ? first : arrival[i - 1] + 1);
      line = line_in_bank(bank);
      ring.set_owner(line, rel(-1));
      writers.push_back(ring.request(rel(-1), WR_BACK, line, arrival[i], 1));
    end
    burst_bank = bank;
    burst_lane = lane;
    burst_left = 12;
    burst_beats_in = 0;
    burst_started = 0;
    burst_gaps = 0;
    burst_passing = 0;
    if (passing) begin
      ring.pass_from[lane] = first;
      ring.pass_until[lane] = first + 400;
    end
    start = cycle;
    while (burst_left > 0 && cycle < start + 400)
      @(posedge clk);
    ring.pass_until[lane] = 0;
    $display("note bank %0d %s burst%s: %0d of 12 beats out, %0d slots passing or taken by others, %0d left empty",
             bank, lane_name(lane), passing ? "" : " without passing beats", 12 - burst_left, burst_passing,
             burst_gaps);
    if (burst_left > 0)
      bench_log::fail($sformatf("bank %0d sent %0d of 12 MEM_WRITE beats in 400 cycles", bank, 12 - burst_left));
    else if (burst_beats_in != 0)
      bench_log::fail($sformatf("bench: %0d beats reached bank %0d during its burst", burst_beats_in, bank));
    else if (passing && burst_passing < 2)
      bench_log::fail($sformatf("bench: only %0d of bank %0d's offers in the %s lane met a passing beat", burst_passing,
                                bank, lane_name(lane)));
    if (burst_gaps != 0)
      bench_log::fail($sformatf("bank %0d left %0d %s data slots empty with MEM_WRITE beats waiting", bank, burst_gaps,
                                lane_name(lane)));
    burst_bank = -1;
    foreach (writers[i]) begin
      if (writers[i].ordered != arrival[i] + 1)
        bench_log::fail($sformatf("bench: write-back %0d of the burst was ordered in cycle %0d, not %0d", i,
                                  writers[i].ordered, arrival[i] + 1));
      entry = model_txn(writers[i]);
      if (entry != null)
        if (entry.entry != below + i)
          bench_log::fail($sformatf("bench: write-back %0d of the burst took entry %0d, not %0d", i, entry.entry,
                                    below + i));
    end
    foreach (fillers[i])
      ring.release_beats(fillers[i], cycle);
    drain();
  endtask

  task automatic test_contention();
    ring.fill_pools(100);
    ring.workload_banks = 4'b1001;
    ring.workload_both_lanes = 1;
    ring.workload_on = 1;
    wait_cycles(1200);
    ring.workload_on = 0;
    drain(6000);
    for (int bank = 0; bank < 4; bank++) begin
      refused_burst(bank, CW);
      refused_burst(bank, CCW);
    end

    // The same bursts higher up, five entries apart and the last at the top entry. Every entry
    // but entry 0 then follows another write-back of its burst, whose beats the bank is still
    // reading when it becomes ready.
    for (int bank = 0; bank < 4; bank++)
      for (int below = 5; below < model.entries - 6 + 5; below += 5)
        refused_burst(bank, (below % 10 == 0) ? CW : CCW, (below < model.entries - 6) ? below : model.entries - 6);

    // the same entries again with every slot of the lane free
    for (int bank = 0; bank < 4; bank++)
      for (int below = 0; below < model.entries - 6 + 5; below += 5)
        refused_burst(bank, (below % 10 == 0) ? CCW : CW, (below < model.entries - 6) ? below : model.entries - 6, 0);
    flood(48);

    // with one return slot a lane, the slot seldom matches a marked request slot, so the home
    // gets stuck, lets the slot go and takes another
    flood(1);
  endtask

  // One request of the arrival run from a requester at the given stop, on a new line that is put
  // in the state its kind needs. A quarter of the reads find the line owned by another stop, and
  // every upgrade has a second sharer to invalidate.
  function automatic stim_txn arrival_request(int stop);
    logic [39:0] line;
    int pick;
    int kind;
    line = line_in_bank($urandom_range(3));
    pick = $urandom_range(99);
    if (pick < 25) begin
      kind = ($urandom_range(1) == 0) ? RD_SHARED : RD_OWN;
      if ($urandom_range(3) == 0)
        ring.set_owner(line, wrap(stop + 1 + $urandom_range(STOPS - 2)));
    end else if (pick < 50) begin
      kind = WR_BACK;
      ring.set_owner(line, stop);
    end else begin
      kind = UPGRADE;
      ring.add_sharer(line, stop);
      ring.add_sharer(line, wrap(stop + 1 + $urandom_range(STOPS - 3)));
    end
    return ring.request(stop, kind, line);
  endfunction

  // Independent requesters: in every cycle each stop but the home sends a request with probability
  // load / 23,000 (load in requests per 1,000 cycles), in the lane that it uses to reach the home,
  // and queues it until an empty unmarked slot of that lane passes. Ordered requests are counted
  // over a window after a warm-up, then the requests stop and everything must drain. The load is 5%
  // above one request per cycle, so that every window offers the home at least its rate.
  task automatic test_arrival();
    stim_txn sent [$];
    int load;
    int memory;
    int warmup;
    int window;
    int drain_limit;
    int start;
    int first_id;
    int offered;
    int held;
    int backlog;
    int backlog_peak;
    int backlog_end;
    int passes;
    int unreplied;
    int stopped;
    int count;
    string history;
    if (!$value$plusargs("load=%d", load))
      load = 1050;
    if (!$value$plusargs("mem_latency=%d", memory))
      memory = 54;
    if (!$value$plusargs("warmup=%d", warmup))
      warmup = 1000;
    if (!$value$plusargs("window=%d", window))
      window = 3000;
    drain_limit = 20000;
    watchdog_cycles = cycle + warmup + window + drain_limit + 2000;
    cfg_write(REG_MEM_STOP, 32'(rel(12)));
    ring.mem_latency = memory;
    first_id = model.next_id;
    offered = 0;
    held = 0;
    backlog_peak = 0;
    start = cycle;
    window_start = start + warmup;
    window_end = window_start + window;

    // a requester with 64 requests still to send takes no new one, so that its tags last
    while (cycle < window_end) begin
      for (int stop = 0; stop < STOPS; stop++)
        if (stop != home && $urandom_range((STOPS - 1) * 1000 - 1) < load) begin
          if (in_window(cycle))
            offered++;
          if (ring.queues[stop].reqs.size() >= 64)
            held++;
          else
            sent.push_back(arrival_request(stop));
        end
      backlog = sent.size() - (model.next_id - first_id);
      if (backlog > backlog_peak)
        backlog_peak = backlog;
      @(posedge clk);
    end
    backlog_end = sent.size() - (model.next_id - first_id);
    passes = model.count_events(1, window_start, window_end - 1);
    $display("arrival: seed %0d load %0d mem_latency %0d warmup %0d window %0d offered %0d ordered %0d ordered_per_kcycle %0d passes %0d backlog_end %0d backlog_peak %0d held %0d",
             seed, load, memory, warmup, window, offered, window_ordered,
             (window_ordered * 1000 + window / 2) / window, passes, backlog_end, backlog_peak, held);
    history = "";
    for (int from = start; from < window_end; from += 250)
      history = {history, $sformatf(" %0d", model.count_events(0, from, from + 249))};
    $display("note arrival: ordered per 250 cycles from cycle %0d:%s", start, history);

    // every request must still be ordered and answered once the requesters stop
    stopped = cycle;
    drain(drain_limit);
    unreplied = 0;
    foreach (sent[i])
      if (!sent[i].replied)
        unreplied++;
    if (unreplied != 0)
      bench_log::fail($sformatf("%0d of the arrival run's %0d requests got no reply", unreplied, sent.size()));
    $display("note arrival: %0d requests, drained %0d cycles after the requesters stopped", sent.size(),
             cycle - stopped);
    count = model.count_events(0, model.clear_hi[0] + 1, cycle);
    expect_register(REG_ORDERED_COUNT, 32'(count));
    expect_register(REG_ERROR_STATUS, 32'd0);
  endtask

  // the bank of the reply or memory write that a beat from the home belongs to, or -1
  function automatic int beat_bank(data_header_t header);
    int key;
    if (!header.valid || int'(header.src) != home || header.kind < MEM_WRITE)
      return -1;
    if (header.kind == MEM_WRITE)
      return int'(header.tag[6:5]);
    key = int'(header.dest) * 256 + int'(header.tag);
    if (!model.reply_map.exists(key))
      return -1;
    return model.reply_map[key].bank;
  endfunction

  // One UPGRADE for each listed bank, from a sharer whose replies use the lane, so that each bank
  // has one COMPLETE for it. The lane's data slots arrive full until every COMPLETE is decided,
  // then empty, and the banks' COMPLETEs must leave in the given order.
  task automatic complete_order(int lane, int banks [$], int expected [$], string turn);
    stim_txn up [$];
    home_txn entry;
    logic [39:0] line;
    int order [$];
    int requester;
    int start;
    bit decided;
    string seen;
    string wanted;
    ring.full_from[lane] = cycle;
    ring.full_until[lane] = cycle + 1000;
    foreach (banks[i]) begin
      requester = (lane == CW) ? rel(2 + 3 * i) : rel(13 + 3 * i);
      line = line_in_bank(banks[i]);
      ring.add_sharer(line, requester);
      up.push_back(ring.request(requester, UPGRADE, line));
    end
    foreach (up[i])
      wait_ordered(up[i]);
    start = cycle;
    decided = 0;
    while (!decided && cycle < start + 300) begin
      @(posedge clk);
      decided = 1;
      foreach (up[i]) begin
        entry = model_txn(up[i]);
        if (entry == null)
          decided = 0;
        else if (!entry.decided)
          decided = 0;
      end
    end
    wait_cycles(12);
    foreach (up[i])
      if (up[i].replied)
        bench_log::fail($sformatf("bench: the COMPLETE for bank %0d left while the %s lane was full", banks[i],
                                  lane_name(lane)));

    // the slots reaching the home from the next cycle on are empty
    ring.full_until[lane] = cycle + 1;
    start = cycle;
    while (order.size() < banks.size() && cycle < start + 60) begin
      @(negedge clk);
      if (out_slot[lane].dhdr.valid && int'(out_slot[lane].dhdr.src) == home &&
          int'(out_slot[lane].dhdr.kind) == COMPLETE)
        order.push_back(beat_bank(out_slot[lane].dhdr));
    end
    seen = "";
    wanted = "";
    foreach (order[i])
      seen = {seen, $sformatf(" %0d", order[i])};
    foreach (expected[i])
      wanted = {wanted, $sformatf(" %0d", expected[i])};
    $display("note %s lane, turn at %s, every bank nearly full: COMPLETEs of banks%s", lane_name(lane), turn, seen);
    if (seen != wanted)
      bench_log::fail($sformatf("%s lane with the turn at %s and every bank nearly full inserted the COMPLETEs of banks%s, expected%s",
                                lane_name(lane), turn, seen, wanted));
    foreach (up[i])
      wait_replied(up[i]);
    drain();
  endtask

  // With ENTRY_LIMIT 3 every bank is nearly full, so the banks form one class and each lane
  // serves them in turn from the bank after its last grant. Both turns are at bank 0 only while
  // no beat has been granted since reset, so a run that has sent beats resets the home first.
  task automatic lane_turns();
    stim_txn up;
    logic [39:0] line;
    if (reply_count != 0 || mw_last_cycle.size() != 0)
      apply_reset(RESET_CYCLES);
    cfg_write(REG_ENTRY_LIMIT, 32'd3);
    complete_order(CCW, '{0, 1, 2, 3}, '{0, 1, 2, 3}, "bank 0");

    // a COMPLETE of bank 0 in the cw lane moves its turn to bank 1
    line = line_in_bank(0);
    ring.add_sharer(line, rel(5));
    up = ring.request(rel(5), UPGRADE, line);
    wait_replied(up);
    drain();
    complete_order(CW, '{1, 2, 3}, '{1, 2, 3}, "bank 1");
    cfg_write(REG_ENTRY_LIMIT, 32'(model.entries));
  endtask

  // A write-back's writer sends both WB_DATA beats and then answers NONE, or answers code 3 from
  // an owned line, so the write-back holds its line until its second train cancels it. Reads of
  // the line are presented at the given offsets from that train (from the write-back itself when
  // after_writer is set). A read presented up to a cycle after the train may have been loaded
  // with the written line before the cancel and keeps it. Any other read passes the write-back
  // and returns memory's line once its predecessor has retired. With the ccw lane refused, the
  // reads' beats wait in the bank while later reads of the bank take the free entries. In form 1
  // an earlier ccw reply of the bank fills that direction first, and in form 2 the reads are in
  // the ccw direction themselves and nothing is ahead of them. In form 3 they are in the ccw
  // direction behind an earlier COMPLETE of the bank, so that a read's second beat cannot be read
  // until the lane takes beats again, and the write-back must keep its entry until then.
  task automatic cancelled_holder(int bank, bit bad_code, int kinds [$], int offsets [$], bit after_writer,
                                  int refused = 0);
    logic [39:0] line;
    logic [511:0] sent;
    logic [511:0] kept;
    stim_txn writer;
    stim_txn earlier;
    stim_txn reads [$];
    stim_txn later [$];
    home_txn entry;
    logic [31:0] value;
    int writer_stop;
    int train;
    int at;
    int start;
    int reader;
    string form;
    string result;
    line = line_in_bank(bank);
    form = "NONE after its beats";
    if (bad_code)
      form = "code 3";
    if (refused == 1)
      form = {form, ", reply lane refused"};
    if (refused == 2)
      form = {form, ", own reply lane refused"};
    if (refused == 3)
      form = {form, ", own reply lane refused behind a COMPLETE"};
    kept = ring.memory_line(line);
    writer_stop = refused ? rel(-5) : rel(4);

    if (refused) begin
      ring.full_from[CCW] = cycle;
      ring.full_until[CCW] = cycle + 2000;
    end

    // an earlier reply of the bank waits in the refused lane, so that the reads' second beats wait
    // for the output buffer
    if (refused == 1) begin
      earlier = ring.request(rel(-3), RD_SHARED, line_in_bank(bank));
      wait_ordered(earlier);
      wait_cycles(30);
    end
    // an earlier COMPLETE takes one of the two places of the refused direction
    if (refused == 3) begin
      logic [39:0] shared_line;
      shared_line = line_in_bank(bank);
      ring.add_sharer(shared_line, rel(-7));
      earlier = ring.request(rel(-7), UPGRADE, shared_line);
      wait_ordered(earlier);
      wait_cycles(30);
    end

    if (bad_code) begin
      ring.set_owner(line, writer_stop);
      sent = ring.lines[line].value[writer_stop];
    end else begin
      sent = {random_beat(), random_beat()};
    end
    at = arrival_for(writer_stop, cycle + 4);
    writer = ring.request(writer_stop, WR_BACK, line, at, 1);
    if (bad_code)
      writer.bad_code_stop = writer_stop;
    if (after_writer)
      foreach (offsets[i]) begin
        reader = unmarked_stop(at + offsets[i], rel(-1 - i), rel(1 + i));
        reads.push_back(ring.request(reader, kinds[i], line, at + offsets[i], 1));
      end
    wait_snooped(writer);
    if (!bad_code)
      for (int beat = 0; beat < 2; beat++)
        ring.queue_beat(writer_stop, WB_DATA, home, writer.home_tag, beat, sent[256 * beat +: 256], cycle);
    entry = model_txn(writer);
    train = -1;
    start = cycle;
    if (entry != null) begin
      while ((entry.snoop_out[CW] < 0 || entry.snoop_out[CCW] < 0) && cycle < start + 100)
        @(posedge clk);
      train = model.max_int(entry.snoop_out[CW] + entry.r_cycles[CW], entry.snoop_out[CCW] + entry.r_cycles[CCW]);
    end
    if (!after_writer)
      foreach (offsets[i]) begin
        reader = unmarked_stop(train + offsets[i], rel(-1 - i), (refused >= 2) ? rel(-3 - i) : rel(1 + i));
        if (train + offsets[i] < arrival_for(reader, 0))
          bench_log::fail("bench: read behind the cancelled write-back scheduled too late");
        reads.push_back(ring.request(reader, kinds[i], line, train + offsets[i], 1));
      end

    // once the write-back may retire, reads of other lines of the bank take the free entries, and
    // their memory beats write the rows of the entries that they take
    if (refused) begin
      for (int i = 0; i < 10; i++)
        later.push_back(ring.request(rel(2 + i % 9), RD_SHARED, line_in_bank(bank),
                                     arrival_for(rel(2 + i % 9), train + 4 + 4 * i)));
      while (cycle < train + 120)
        @(posedge clk);
      ring.full_until[CCW] = cycle + 1;
    end

    foreach (reads[i])
      wait_replied(reads[i]);
    if (entry == null)
      bench_log::fail("bench: the write-back with early writer's beats was not seen");
    else if (!entry.decided || !entry.cancelled || !entry.wb_in[0] || !entry.wb_in[1] ||
             model.max_int(entry.train_cycle[CW], entry.train_cycle[CCW]) != train ||
             model.max_int(entry.wb_last, entry.presented) >= train)
      bench_log::fail("bench: the write-back did not hold its line until its second train cancelled it");
    foreach (reads[i]) begin
      home_txn read;
      int offset;
      offset = reads[i].arrive_at - train;
      read = model_txn(reads[i]);
      if (kinds[i] == RD_OWN && read != null)
        $display("note RD_OWN's last train %0d cycles after the cancelling one",
                 model.max_int(read.train_cycle[CW], read.train_cycle[CCW]) - train);
      if (reply_line(reads[i]) === sent)
        result = "the written line";
      else if (reply_line(reads[i]) === kept)
        result = "memory's line";
      else
        result = "a line that is neither the written one nor memory's";
      $display("note %s from stop %0d presented %0d cycles after the cancelling train (bank %0d, %s), ordered %0d, replied in %0d: %s",
               kind_name(kinds[i]), reads[i].requester, offset, bank, form, reads[i].ordered, reads[i].replied_cycle,
               result);
      if (reply_line(reads[i]) !== kept && !(reply_line(reads[i]) === sent && kinds[i] == RD_SHARED && offset <= 1))
        bench_log::fail($sformatf("%s presented %0d cycles after the cancelling train of a write-back (%s) returned %s",
                                  kind_name(kinds[i]), offset, form, result));
    end
    foreach (later[i])
      wait_replied(later[i]);
    if (earlier != null)
      wait_replied(earlier);
    drain();

    // the cancel of a write-back that buffered beats counts once, code 3 once more
    cfg_read(REG_ERROR_STATUS, value);
    if (value[15:0] != {8'(bad_code ? 2 : 1), 8'd0})
      bench_log::fail($sformatf("ERROR_STATUS reads stray %0d protocol %0d after a write-back cancelled with its beats in, expected 0 and %0d",
                                value[7:0], value[15:8], bad_code ? 2 : 1));
    cfg_write(REG_ERROR_STATUS, 32'd0);
  endtask

  // reads behind a write-back that is cancelled as a protocol error while they find, or are
  // about to take, its buffered line
  task automatic withdrawn_line();
    cfg_write(REG_R_CW, 32'd40);
    cfg_write(REG_R_CCW, 32'd40);

    // two RD_SHARED two and one cycles before the cancelling train, then other offsets and forms
    cancelled_holder(0, 0, '{RD_SHARED, RD_SHARED}, '{-2, -1}, 0);
    cancelled_holder(0, 1, '{RD_SHARED, RD_SHARED}, '{-2, -1}, 0);
    cancelled_holder(1, 0, '{RD_SHARED, RD_SHARED}, '{-1, 0}, 0);
    cancelled_holder(2, 1, '{RD_SHARED, RD_SHARED}, '{0, 1}, 0);
    cancelled_holder(3, 0, '{RD_SHARED, RD_SHARED}, '{-3, -2}, 0);
    cancelled_holder(0, 0, '{RD_SHARED, RD_SHARED}, '{1, 2}, 0);
    for (int offset = -2; offset <= 2; offset++)
      cancelled_holder((offset + 4) % 4, offset % 2 != 0, '{RD_SHARED}, '{offset}, 0);

    // an RD_OWN ordered just behind the write-back, whose trains come one or three cycles after its cancelling one
    cancelled_holder(0, 0, '{RD_OWN}, '{1}, 1);
    cancelled_holder(1, 1, '{RD_OWN}, '{3}, 1);
    cancelled_holder(2, 0, '{RD_SHARED, RD_OWN}, '{1, 2}, 1);

    // the reply lane refused from before the cancel until long after it, and memory quick
    ring.mem_latency = 10;
    cfg_write(REG_MEM_STOP, 32'(rel(-2)));
    cancelled_holder(0, 0, '{RD_SHARED}, '{-1}, 0, 1);
    cancelled_holder(0, 1, '{RD_SHARED, RD_SHARED}, '{-1, 0}, 0, 1);
    cancelled_holder(0, 0, '{RD_SHARED}, '{-2}, 0, 2);
    cancelled_holder(1, 1, '{RD_SHARED}, '{-1}, 0, 2);
    cancelled_holder(2, 0, '{RD_SHARED}, '{-2}, 0, 3);
    cancelled_holder(3, 1, '{RD_SHARED}, '{-2}, 0, 3);
    cfg_write(REG_MEM_STOP, 32'd0);
    cfg_write(REG_R_CW, 32'd48);
    cfg_write(REG_R_CCW, 32'd52);
    ring.mem_latency = 54;
  endtask

  // Every data slot of the ccw lane arrives full of other stops' beats for a window of cycles while
  // reads of both reply directions wait in every bank, and memory's beats reach the home in the
  // cw lane. A transfer may pass one whose lane refuses its beat, and the slice moves a beat per
  // cycle each way, so nothing of the refused lane may hold back the cw replies. The cw lane is
  // offered the same reads in both windows and must carry at least 90% of the replies of the
  // window before. The rest allows for replies in flight across a window's edge.
  // Held write-backs from the cw side can take the lowest entries of bank 0, with their writers'
  // beats kept back until the ccw lane has been full for 150 cycles. Their MEM_WRITE beats go to
  // the memory stop in the refused lane although the writers' replies would go cw, and become
  // ready behind the ccw replies that already wait in the bank. They must wait in the ccw places
  // of the bank's buffer and leave the cw replies alone. The model flags an entry open for 3,000
  // cycles, so these runs use a shorter window.
  task automatic refused_lane(int window = 2000, int held = 0);
    int counted [2][2];
    int block_start;
    int stop_refused;
    int pick [2];
    int waiting [4];
    stim_txn writers [$];
    home_txn txn;
    cfg_write(REG_MEM_STOP, 32'(rel(-6)));
    drain();
    for (int i = 0; i < held; i++)
      writers.push_back(held_filler(0, rel(2 + i % 8)));
    foreach (writers[i]) begin
      wait_snooped(writers[i]);
      txn = model_txn(writers[i]);
      if (txn != null)
        if (txn.bank != 0 || txn.entry >= held)
          bench_log::fail($sformatf("bench: held write-back %0d of the refused lane took bank %0d entry %0d", i,
                                    txn.bank, txn.entry));
    end
    counted = '{'{0, 0}, '{0, 0}};
    pick = '{0, 0};
    block_start = cycle + 400 + window;
    stop_refused = block_start + 100;
    ring.full_from[CCW] = block_start;
    ring.full_until[CCW] = block_start + window;
    while (cycle < block_start + window) begin
      @(negedge clk);

      // a read every 5 cycles for each direction, the ccw ones only until shortly after the lane is full
      if (cycle % 5 == 0)
        void'(ring.request(rel(1 + $urandom_range(10)), RD_SHARED, line_in_bank(pick[CW]++ % 4)));
      if (cycle % 5 == 2 && cycle < stop_refused)
        void'(ring.request(rel(13 + $urandom_range(10)), RD_SHARED, line_in_bank(pick[CCW]++ % 4)));

      if (cycle == block_start + 150)
        foreach (writers[i])
          ring.release_beats(writers[i], cycle);

      // the last beat of every reply that leaves
      for (int lane = 0; lane < 2; lane++)
        if (out_slot[lane].dhdr.valid && int'(out_slot[lane].dhdr.src) == home && out_slot[lane].dhdr.beat &&
            out_slot[lane].dhdr.kind >= DATA_SHARED && out_slot[lane].dhdr.kind <= DATA_OWN &&
            cycle >= block_start - window)
          counted[cycle >= block_start][lane]++;

      // every bank holds decided ccw replies when the lane fills
      if (cycle == stop_refused) begin
        waiting = '{0, 0, 0, 0};
        foreach (model.open_txns[i]) begin
          txn = model.open_txns[i];
          if (txn.bank >= 0 && txn.decided && txn.reply_seen == 0 && reply_lane(txn.requester, home) == CCW)
            waiting[txn.bank]++;
        end
        $display("note decided ccw replies waiting in banks 0 to 3 as the lane filled: %0d %0d %0d %0d", waiting[0],
                 waiting[1], waiting[2], waiting[3]);
        foreach (waiting[b])
          if (waiting[b] == 0)
            bench_log::fail($sformatf("bench: bank %0d held no decided ccw reply while the ccw lane refused", b));
      end
    end
    $display("note replies per %0d cycles before the ccw lane filled: cw %0d ccw %0d; while it was full: cw %0d ccw %0d; held write-backs in bank 0: %0d",
             window, counted[0][CW], counted[0][CCW], counted[1][CW], counted[1][CCW], held);
    if (counted[0][CW] < window / 10 || counted[0][CCW] < window / 10)
      bench_log::fail("bench: too few replies before the ccw lane filled");
    if (counted[1][CW] * 10 < counted[0][CW] * 9)
      bench_log::fail($sformatf("while the ccw lane refused every beat for %0d cycles the cw lane carried %0d replies, against %0d before",
                                window, counted[1][CW], counted[0][CW]));
    drain(6000);
    cfg_write(REG_MEM_STOP, 32'd0);
  endtask

  task automatic test_cancel_and_lanes();
    lane_turns();
    withdrawn_line();
    refused_lane();
    refused_lane(1000, 12);
  endtask

  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test_name)
      "workload": home = 7;
      "latency": home = 12;
      "conflict": home = 3;
      "reuse": home = 20;
      "reach": home = 0;
      "config": home = 23;
      "reset": home = 9;
      "idle": home = 14;
      "errors": home = 17;
      "contention": home = 5;
      "cancel_and_lanes", "lane_turns", "withdrawn_line", "refused_lane": home = 15;
      default: home = wrap(1 + 10 * seed);
    endcase
    void'($value$plusargs("home=%d", home));
    cfg_stop = wrap(home + 3);
    void'($value$plusargs("trace_line=%h", trace_line));
    stop_id = 5'(home);
    for (int lane = 0; lane < 2; lane++) begin
      in_slot[lane] = '0;
      for (int i = 0; i < 128; i++)
        claim_out_hist[lane][i] = '0;
      for (int i = 0; i < 4; i++) begin
        in_hist[lane][i] = '0;
        train_hist[lane][i] = 0;
        took_at[i] = 0;
      end
    end
    model = new(home);
    ring = new(home);
    ring.mem_stop = 0;
    ring.trace_line = trace_line;
    model.trace = $test$plusargs("trace");
    timing_all = $test$plusargs("timing");
    model.keep_log = timing_all;
    while (reset_applied)
      @(posedge clk);
    cfg_read(REG_ID, value);
    model.reg_entry_limit = model.entries;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "conflict": test_conflict();
      "reuse": test_reuse();
      "reach": test_reach();
      "config": test_config();
      "reset": test_reset();
      "idle": test_idle();
      // The sections of cancel_and_lanes also run here, after a reset that lane_turns applies,
      // so that their own run is needed only for debugging. Their cases are placed relative to
      // the home and hold for this run's home.
      "errors": begin
        test_errors();
        drain();
        test_cancel_and_lanes();
      end
      "stress": test_stress();
      "contention": test_contention();
      "arrival": test_arrival();
      "cancel_and_lanes": test_cancel_and_lanes();
      "lane_turns": lane_turns();
      "withdrawn_line": withdrawn_line();
      "refused_lane": refused_lane();
      default: bench_log::fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

package ha_bench_pkg;

  localparam int STOPS = 24;
  localparam int ROTATION = 48;

  localparam int CW = 0;
  localparam int CCW = 1;

  typedef struct packed {
    logic        valid;
    logic [3:0]  kind;
    logic [4:0]  dest;
    logic [4:0]  src;
    logic [7:0]  tag;
    logic [39:0] line;
    logic        rsv;
    logic [15:0] attr;
  } req_slot_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] kind;
    logic [4:0] dest;
    logic [4:0] src;
    logic [7:0] tag;
    logic       beat;
  } data_header_t;

  typedef struct packed {
    req_slot_t    req;
    logic [23:0]  rsp;
    logic [5:0]   claim;
    data_header_t dhdr;
    logic [255:0] data;
  } slot_t;

  // request slot kinds
  localparam int RD_SHARED = 1;
  localparam int RD_OWN = 2;
  localparam int UPGRADE = 3;
  localparam int WR_BACK = 4;
  localparam int CFG_WR = 5;
  localparam int CFG_RD = 6;
  localparam int CFG_RSP = 7;
  localparam int SNP_SHARED = 8;
  localparam int SNP_OWN = 9;
  localparam int SNP_UPGRADE = 10;
  localparam int SNP_WR_BACK = 11;

  // data header kinds
  localparam int MEM_DATA = 0;
  localparam int OWNER_DATA = 1;
  localparam int WB_DATA = 2;
  localparam int MEM_WRITE = 3;
  localparam int DATA_SHARED = 4;
  localparam int DATA_OWN = 5;
  localparam int COMPLETE = 6;
  localparam int RETRY = 7;

  // response codes
  localparam int CODE_NONE = 0;
  localparam int CODE_SHARED = 1;
  localparam int CODE_OWNER = 2;
  localparam int CODE_BAD = 3;

  // configuration registers
  localparam int REG_ID = 0;
  localparam int REG_MEM_STOP = 1;
  localparam int REG_R_CW = 2;
  localparam int REG_R_CCW = 3;
  localparam int REG_HASH_SEL = 4;
  localparam int REG_ENTRY_LIMIT = 5;
  localparam int REG_IDLE_DELAY = 6;
  localparam int REG_ERROR_STATUS = 7;
  localparam int REG_ORDERED_COUNT = 8;
  localparam int REG_BOUNCED_COUNT = 9;
  localparam int REG_CLAIM_LIMIT = 10;

  class bench_log;
    static int errors = 0;
    static int cycle = 0;
    static bit quiet_after_limit = 0;

    static int seen[string];

    // every kind of failure is printed a few times, told apart by its words without numbers
    static function void fail(string text);
      string kind;
      errors++;
      kind = failure_kind(text);
      if (!seen.exists(kind))
        seen[kind] = 0;
      seen[kind]++;
      if (seen[kind] <= 4 && errors <= 400)
        $display("BENCH FAIL cycle %0d: %s", cycle, text);
      else if (errors > 400 && !quiet_after_limit) begin
        quiet_after_limit = 1;
        $display("BENCH FAIL more failures follow, not printed");
      end
    endfunction

    // the words of a message without its numbers and request descriptions
    static function string failure_kind(string text);
      string kind;
      string word;
      string previous;
      int depth;
      kind = "";
      word = "";
      previous = "";
      depth = 0;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || text[i] == " " || text[i] == "(" || text[i] == ")" || text[i] == ",") begin
          // a field's value in hex can read as a word
          if (depth == 0 && word.len() > 1 && word != "from" && word != "tag" && word != "line" && word != "behind" &&
              word != "attr" && previous != "tag" && previous != "line" && previous != "attr" &&
              word.toupper() != word && kind.len() < 48) begin
            bit plain;
            plain = 1;
            foreach (word[k])
              if (!(word[k] >= "a" && word[k] <= "z") && word[k] != "_" && word[k] != "'")
                plain = 0;
            if (plain)
              kind = {kind, (kind.len() == 0) ? "" : " ", word};
          end
          if (word.len() > 0)
            previous = word;
          word = "";
          if (i < text.len() && text[i] == "(")
            depth++;
          if (i < text.len() && text[i] == ")" && depth > 0)
            depth--;
        end else begin
          word = {word, text.substr(i, i)};
        end
      end
      return kind;
    endfunction

    static function void summary();
      foreach (seen[kind])
        $display("BENCH FAIL %0d times: %s", seen[kind], kind);
    endfunction

    static function void note(string text);
      $display("note cycle %0d: %s", cycle, text);
    endfunction
  endclass

  function automatic int wrap(int value);
    return ((value % STOPS) + STOPS) % STOPS;
  endfunction

  // position of a stop relative to the home, clockwise
  function automatic int rel_of(int stop, int home);
    return wrap(stop - home);
  endfunction

  // direction of the home's replies to a stop, and of the snoop that covers it
  function automatic int reply_lane(int stop, int home);
    return (rel_of(stop, home) <= 11) ? CW : CCW;
  endfunction

  // field of a stop in the train of the snoop that covers it
  function automatic int field_of(int stop, int home);
    int rel;
    rel = rel_of(stop, home);
    return (rel <= 11) ? rel : 23 - rel;
  endfunction

  function automatic int field_stop(int lane, int field, int home);
    return (lane == CW) ? wrap(home + field) : wrap(home - 1 - field);
  endfunction

  // hops along a lane from the home's output to a stop
  function automatic int hop_of(int lane, int stop, int home);
    return (lane == CW) ? wrap(stop - home) : wrap(home - stop);
  endfunction

  function automatic int stop_at(int lane, int hop, int home);
    return (lane == CW) ? wrap(home + hop) : wrap(home - hop);
  endfunction

  // ring position of a hop: the slot left the home's output 2*hop cycles earlier
  function automatic int pos_of_hop(int hop);
    return (hop == 0) ? 0 : 2 * hop - 1;
  endfunction

  // lane that a stop uses to send requests and beats to the home
  function automatic int home_lane(int stop, int home);
    int rel;
    rel = rel_of(stop, home);
    return (rel >= 1 && rel <= 11) ? CCW : CW;
  endfunction

  function automatic int bank_of(logic [39:0] line, int hash_sel);
    logic [1:0] folded;
    if (hash_sel == 0)
      return int'(line[1:0]);
    folded = 2'b00;
    for (int i = 0; i < 20; i++)
      folded ^= line[2 * i +: 2];
    return int'(folded);
  endfunction

  function automatic int code_at(logic [23:0] train, int field);
    return int'(train[2 * field +: 2]);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // memory contents before any write, so that every line differs
  function automatic logic [511:0] initial_line(logic [39:0] line);
    logic [511:0] value;
    logic [63:0] mix;
    mix = {24'h5a17c3, line} ^ 64'h9e3779b97f4a7c15;
    for (int i = 0; i < 8; i++) begin
      mix = (mix ^ (mix >> 29)) * 64'hbf58476d1ce4e5b9;
      mix = mix ^ (mix >> 32) ^ 64'(i);
      value[64 * i +: 64] = mix;
    end
    return value;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      RD_SHARED: return "RD_SHARED";
      RD_OWN: return "RD_OWN";
      UPGRADE: return "UPGRADE";
      WR_BACK: return "WR_BACK";
      CFG_WR: return "CFG_WR";
      CFG_RD: return "CFG_RD";
      CFG_RSP: return "CFG_RSP";
      SNP_SHARED: return "SNP_SHARED";
      SNP_OWN: return "SNP_OWN";
      SNP_UPGRADE: return "SNP_UPGRADE";
      SNP_WR_BACK: return "SNP_WR_BACK";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string beat_kind_name(int kind);
    case (kind)
      MEM_DATA: return "MEM_DATA";
      OWNER_DATA: return "OWNER_DATA";
      WB_DATA: return "WB_DATA";
      MEM_WRITE: return "MEM_WRITE";
      DATA_SHARED: return "DATA_SHARED";
      DATA_OWN: return "DATA_OWN";
      COMPLETE: return "COMPLETE";
      default: return "RETRY";
    endcase
  endfunction

  function automatic string req_text(req_slot_t slot);
    if (!slot.valid)
      return $sformatf("empty(rsv %0d)", slot.rsv);
    return $sformatf("%s dest %0d src %0d tag %02h line %010h rsv %0d attr %04h",
                     kind_name(int'(slot.kind)), slot.dest, slot.src, slot.tag, slot.line,
                     slot.rsv, slot.attr);
  endfunction

  function automatic string beat_text(data_header_t header);
    if (!header.valid)
      return "no beat";
    return $sformatf("%s dest %0d src %0d tag %02h beat %0d", beat_kind_name(int'(header.kind)),
                     header.dest, header.src, header.tag, header.beat);
  endfunction

  function automatic string lane_name(int lane);
    return (lane == CW) ? "cw" : "ccw";
  endfunction

endpackage

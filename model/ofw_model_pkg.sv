// Nowcast-OFW reference model

package ofw_model_pkg;

  // Horizontal offsets per tile. The bench builds its search with the RTL's
  // ofw_pkg::NUM_DX; this default serves the model's own test.
`ifdef OFW_NUM_DX
  localparam int NUM_DX = `OFW_NUM_DX;
`else
  localparam int NUM_DX = 16;
`endif

  // Frame geometry
  localparam int WIDTH = 128;
  localparam int HEIGHT = 96;
  localparam int BLOCKS_X = 16;
  localparam int BLOCKS_Y = 12;
  localparam int BLOCKS = BLOCKS_X * BLOCKS_Y;
  localparam int BEATS = WIDTH * HEIGHT / 8;
  localparam int DY_MIN = -4;
  localparam int DY_MAX = 3;
  localparam int LOG_DEPTH = 8;
  localparam int NO_SAD = 16383;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_SAD_THRESHOLD = 12'h008;
  localparam bit [11:0] ADDR_MIN_AGREE = 12'h00C;
  localparam bit [11:0] ADDR_RULE0 = 12'h010;
  localparam bit [11:0] ADDR_STATUS = 12'h020;
  localparam bit [11:0] ADDR_WAKE_CLEAR = 12'h024;
  localparam bit [11:0] ADDR_LOG_DATA = 12'h028;
  localparam bit [11:0] ADDR_LOG_STATUS = 12'h02C;
  localparam bit [11:0] ADDR_END = 12'h030;

  localparam bit [31:0] ID_VALUE = 32'h4F46_5701;
  localparam bit [31:0] CTRL_MASK = 32'h0000_0001;
  localparam bit [31:0] SAD_THRESHOLD_MASK = 32'h0000_3FFF;
  localparam bit [31:0] MIN_AGREE_MASK = 32'h0000_000F;
  localparam bit [31:0] RULE_MASK = 32'h00FF_FFF7;

  localparam int DIR_POS_X = 0;
  localparam int DIR_NEG_X = 1;
  localparam int DIR_POS_Y = 2;
  localparam int DIR_NEG_Y = 3;

  // One packed word a row, pixel x on bits [8x+7:8x]
  typedef bit [8*WIDTH-1:0] frame_t [HEIGHT];

  function automatic bit [7:0] pixel(const ref frame_t frame, input int x, input int y);
    return frame[y][8 * x +: 8];
  endfunction

  typedef struct packed {
    bit [3:0] bx;
    bit [3:0] by;
    bit signed [4:0] dx;
    bit signed [2:0] dy;
    bit [13:0] sad;
    bit moving;
  } vector_t;

  typedef struct packed {
    bit [7:0] min_count;
    bit [3:0] span_hi;
    bit [3:0] span_lo;
    bit [3:0] line;
    bit [1:0] dir;
    bit en;
  } rule_t;

  typedef struct packed {
    rule_t [3:0] rules;
    bit [3:0] min_agree;
    bit [13:0] sad_threshold;
    bit vec_en;
  } config_t;

  typedef struct packed {
    bit [7:0] frame;
    bit [1:0] rule;
    bit [7:0] count;
  } record_t;

  typedef record_t record_list_t[$];

  // Register fields

  function automatic rule_t rule_from_word(bit [31:0] word);
    rule_t rule;
    rule.en = word[0];
    rule.dir = word[2:1];
    rule.line = word[7:4];
    rule.span_lo = word[11:8];
    rule.span_hi = word[15:12];
    rule.min_count = word[23:16];
    return rule;
  endfunction

  function automatic bit [31:0] rule_to_word(rule_t rule);
    bit [31:0] word = '0;
    word[0] = rule.en;
    word[2:1] = rule.dir;
    word[7:4] = rule.line;
    word[11:8] = rule.span_lo;
    word[15:12] = rule.span_hi;
    word[23:16] = rule.min_count;
    return word;
  endfunction

  function automatic rule_t make_rule(int dir, int line, int span_lo, int span_hi, int min_count, bit en = 1);
    rule_t rule;
    rule.en = en;
    rule.dir = 2'(dir);
    rule.line = 4'(line);
    rule.span_lo = 4'(span_lo);
    rule.span_hi = 4'(span_hi);
    rule.min_count = 8'(min_count);
    return rule;
  endfunction

  function automatic config_t reset_config();
    config_t cfg = '0;
    cfg.vec_en = 1'b1;
    cfg.sad_threshold = 14'h400;
    cfg.min_agree = 4'd2;
    return cfg;
  endfunction

  function automatic bit [31:0] record_word(record_t record);
    return {1'b1, 13'd0, record.rule, record.frame, record.count};
  endfunction

  function automatic string vector_text(vector_t v);
    return $sformatf("(%0d,%0d) dx %0d dy %0d sad %0d moving %0d",
                     v.bx, v.by, int'(v.dx), int'(v.dy), v.sad, v.moving);
  endfunction

  function automatic string record_text(record_t r);
    return $sformatf("frame %0d rule %0d count %0d", r.frame, r.rule, r.count);
  endfunction

  function automatic int abs_int(int value);
    return value < 0 ? -value : value;
  endfunction

  // Search

  // True when candidate a beats candidate b in the specification's order.
  function automatic bit better(int sad_a, int dx_a, int dy_a, int sad_b, int dx_b, int dy_b);
    int cost_a = abs_int(dx_a) + abs_int(dy_a);
    int cost_b = abs_int(dx_b) + abs_int(dy_b);
    if (sad_a != sad_b) return sad_a < sad_b;
    if (cost_a != cost_b) return cost_a < cost_b;
    if (dy_a != dy_b) return dy_a < dy_b;
    return dx_a < dx_b;
  endfunction

  function automatic bit candidate_inside(int bx, int by, int dx, int dy);
    return 8 * bx + dx >= 0 && 8 * bx + dx + 7 <= WIDTH - 1 &&
           8 * by + dy >= 0 && 8 * by + dy + 7 <= HEIGHT - 1;
  endfunction

  class ofw_search;
    int num_dx;
    frame_t cur;
    frame_t reference;
    int cur_pixels[HEIGHT][WIDTH];
    int reference_pixels[HEIGHT][WIDTH];

    function new(int num_dx = NUM_DX);
      this.num_dx = num_dx;
    endfunction

    // Unpacks both frames; call after setting cur and reference.
    function void load();
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < WIDTH; x++) begin
          cur_pixels[y][x] = int'(cur[y][8 * x +: 8]);
          reference_pixels[y][x] = int'(reference[y][8 * x +: 8]);
        end
    endfunction

    function vector_t block(int bx, int by);
      int best_sad = NO_SAD + 1;
      int best_dx = 0;
      int best_dy = 0;
      vector_t result;

      for (int dy = DY_MIN; dy <= DY_MAX; dy++) begin
        for (int dx = -num_dx / 2; dx <= num_dx / 2 - 1; dx++) begin
          int sad = 0;
          if (!candidate_inside(bx, by, dx, dy)) continue;
          for (int j = 0; j < 8 && sad <= best_sad; j++) begin
            for (int i = 0; i < 8; i++) begin
              sad += abs_int(cur_pixels[8 * by + j][8 * bx + i] - reference_pixels[8 * by + j + dy][8 * bx + i + dx]);
            end
          end
          if (better(sad, dx, dy, best_sad, best_dx, best_dy)) begin
            best_sad = sad;
            best_dx = dx;
            best_dy = dy;
          end
        end
      end

      result.bx = 4'(bx);
      result.by = 4'(by);
      result.dx = 5'(best_dx);
      result.dy = 3'(best_dy);
      result.sad = 14'(best_sad);
      result.moving = 1'b0;
      return result;
    endfunction
  endclass

  // Vote and rules

  // Crossing test from the definition: the block lies beyond the line and its
  // content stood before it. For |dx| up to 8 this is the first column beyond
  // the line alone; at NUM_DX 18 and 20 the second column can cross too.
  function automatic bit crossed(int dir, int line, int bx, int by, int dx, int dy);
    case (dir)
      DIR_POS_X: return 8 * bx >= 8 * line && 8 * bx + dx < 8 * line;
      DIR_NEG_X: return 8 * bx + 8 <= 8 * line && 8 * bx + 8 + dx > 8 * line;
      DIR_POS_Y: return 8 * by >= 8 * line && 8 * by + dy < 8 * line;
      default:   return 8 * by + 8 <= 8 * line && 8 * by + 8 + dy > 8 * line;
    endcase
  endfunction

  // One frame's vectors, in raster order

  class ofw_frame_result;
    vector_t vectors[BLOCKS];

    function void search(ofw_search engine);
      engine.load();
      for (int by = 0; by < BLOCKS_Y; by++)
        for (int bx = 0; bx < BLOCKS_X; bx++)
          vectors[by * BLOCKS_X + bx] = engine.block(bx, by);
    endfunction

    function int agree_count(int bx, int by);
      vector_t self = vectors[by * BLOCKS_X + bx];
      int count = 0;
      for (int ny = by - 1; ny <= by + 1; ny++) begin
        for (int nx = bx - 1; nx <= bx + 1; nx++) begin
          vector_t other;
          if (nx < 0 || nx >= BLOCKS_X || ny < 0 || ny >= BLOCKS_Y) continue;
          if (nx == bx && ny == by) continue;
          other = vectors[ny * BLOCKS_X + nx];
          if (abs_int(int'(other.dx) - int'(self.dx)) <= 1 && abs_int(int'(other.dy) - int'(self.dy)) <= 1)
            count++;
        end
      end
      return count;
    endfunction

    // A copy with the moving flags of the given configuration
    function ofw_frame_result voted(config_t cfg);
      ofw_frame_result copy = new;
      copy.vectors = vectors;
      for (int by = 0; by < BLOCKS_Y; by++)
        for (int bx = 0; bx < BLOCKS_X; bx++)
          copy.vectors[by * BLOCKS_X + bx].moving = vectors[by * BLOCKS_X + bx].sad < cfg.sad_threshold &&
                                                    agree_count(bx, by) >= int'(cfg.min_agree);
      return copy;
    endfunction

    function int rule_count(rule_t rule);
      int count = 0;
      for (int n = 0; n < BLOCKS; n++) begin
        vector_t v = vectors[n];
        int along = (rule.dir == DIR_POS_X || rule.dir == DIR_NEG_X) ? int'(v.by) : int'(v.bx);
        if (!v.moving) continue;
        if (along < int'(rule.span_lo) || along > int'(rule.span_hi)) continue;
        if (crossed(rule.dir, rule.line, v.bx, v.by, v.dx, v.dy)) count++;
      end
      return count > 255 ? 255 : count;
    endfunction

    // Records of every rule that fires, in rule order
    function record_list_t records(config_t cfg, int frame_number);
      record_list_t list;
      for (int r = 0; r < 4; r++) begin
        rule_t rule = cfg.rules[r];
        int count = rule_count(rule);
        int needed = rule.min_count == 0 ? 1 : int'(rule.min_count);
        if (rule.en && count >= needed) begin
          record_t record;
          record.frame = 8'(frame_number);
          record.rule = 2'(r);
          record.count = 8'(count);
          list.push_back(record);
        end
      end
      return list;
    endfunction

    function int moving_count(int by);
      int count = 0;
      for (int bx = 0; bx < BLOCKS_X; bx++)
        if (vectors[by * BLOCKS_X + bx].moving) count++;
      return count;
    endfunction
  endclass

  // Pixel intake, frame numbers and reference-valid

  class ofw_intake_model;
    typedef enum {WAIT_SOF, IN_FRAME, AFTER_FRAME} state_e;

    state_e state;
    int beat;
    bit reference_valid;
    int next_number;
    frame_t incoming;
    frame_t last_complete;

    // last completed frame
    bit completed;
    bit completed_searched;
    int completed_number;
    frame_t current;
    frame_t reference;

    // counts for the bench's own summaries
    int complete_frames;
    int dropped_frames;
    int discarded_beats;

    function new();
      reset();
    endfunction

    function void reset();
      state = WAIT_SOF;
      beat = 0;
      reference_valid = 0;
      next_number = 0;
      completed = 0;
    endfunction

    function bit in_frame();
      return state == IN_FRAME;
    endfunction

    // One transferred beat. Sets completed when it finishes a frame.
    function void put(bit sof, bit [63:0] data);
      completed = 0;

      if (sof) begin
        if (state == IN_FRAME) begin
          reference_valid = 0;
          dropped_frames++;
        end
        state = IN_FRAME;
        beat = 0;
      end

      if (state != IN_FRAME) begin
        if (state == AFTER_FRAME) reference_valid = 0;
        discarded_beats++;
        return;
      end

      incoming[beat / 16][64 * (beat % 16) +: 64] = data;
      beat++;
      if (beat < BEATS) return;

      completed = 1;
      completed_searched = reference_valid;
      completed_number = next_number;
      if (completed_searched) reference = last_complete;
      current = incoming;
      last_complete = incoming;
      next_number = (next_number + 1) % 256;
      reference_valid = 1;
      complete_frames++;
      state = AFTER_FRAME;
    endfunction
  endclass

  // Wake state in the core. The record count restarts with either reset,
  // so it stays comparable with the fabric's RECEIVED.

  class ofw_wake_model;
    bit [3:0] rules;
    int produced;

    function new();
      reset();
    endfunction

    function void reset();
      rules = 0;
      produced = 0;
    endfunction

    function void fabric_reset();
      produced = 0;
    endfunction

    function void fire(record_list_t records);
      foreach (records[n]) rules[records[n].rule] = 1'b1;
      produced = (produced + records.size()) % 256;
    endfunction

    // A clear carries RECEIVED from the time of its write.
    function bit clear(int received);
      if (received % 256 != produced) return 0;
      rules = 0;
      return 1;
    endfunction
  endclass

  // Event log on the fabric side

  class ofw_log_model;
    record_t entries[$];
    int dropped;
    int received;

    function new();
      reset();
    endfunction

    function void reset();
      entries.delete();
      dropped = 0;
      received = 0;
    endfunction

    function void arrive(record_t record);
      received = (received + 1) % 256;
      if (entries.size() < LOG_DEPTH) entries.push_back(record);
      else if (dropped < 255) dropped++;
    endfunction

    function bit [31:0] read_data();
      if (entries.size() == 0) return 0;
      return record_word(entries.pop_front());
    endfunction

    function bit [31:0] status_word();
      return {8'd0, 8'(received), 8'(dropped), 4'd0, 4'(entries.size())};
    endfunction
  endclass

  // Register file

  class ofw_register_model;
    bit [31:0] ctrl;
    bit [31:0] sad_threshold;
    bit [31:0] min_agree;
    bit [31:0] rule[4];

    function new();
      reset();
    endfunction

    function void reset();
      config_t cfg = reset_config();
      ctrl = 32'(cfg.vec_en);
      sad_threshold = 32'(cfg.sad_threshold);
      min_agree = 32'(cfg.min_agree);
      foreach (rule[r]) rule[r] = 0;
    endfunction

    static function bit is_config(bit [11:0] addr);
      return addr >= ADDR_CTRL && addr < ADDR_STATUS && addr[1:0] == 0;
    endfunction

    // ERROR for everything but a word access to a listed register.
    static function bit access_error(bit [11:0] addr, bit [2:0] size, bit write);
      if (size != 3'd2) return 1;
      if (addr[1:0] != 0) return 1;
      if (addr >= ADDR_END) return 1;
      if (write && (addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_LOG_DATA || addr == ADDR_LOG_STATUS))
        return 1;
      return 0;
    endfunction

    function void write(bit [11:0] addr, bit [31:0] data);
      case (addr)
        ADDR_CTRL: ctrl = data & CTRL_MASK;
        ADDR_SAD_THRESHOLD: sad_threshold = data & SAD_THRESHOLD_MASK;
        ADDR_MIN_AGREE: min_agree = data & MIN_AGREE_MASK;
        12'h010, 12'h014, 12'h018, 12'h01C: rule[(addr - ADDR_RULE0) / 4] = data & RULE_MASK;
        default: ;
      endcase
    endfunction

    // Value of a register that holds no live state
    function bit [31:0] read(bit [11:0] addr);
      case (addr)
        ADDR_ID: return ID_VALUE;
        ADDR_CTRL: return ctrl;
        ADDR_SAD_THRESHOLD: return sad_threshold;
        ADDR_MIN_AGREE: return min_agree;
        12'h010, 12'h014, 12'h018, 12'h01C: return rule[(addr - ADDR_RULE0) / 4];
        default: return 0;
      endcase
    endfunction

    function config_t current();
      config_t cfg;
      cfg.vec_en = ctrl[0];
      cfg.sad_threshold = sad_threshold[13:0];
      cfg.min_agree = min_agree[3:0];
      for (int r = 0; r < 4; r++) cfg.rules[r] = rule_from_word(rule[r]);
      return cfg;
    endfunction
  endclass

endpackage

// Synthetic frames for the testbench

package ofw_scene_pkg;
  import ofw_model_pkg::*;

  // xorshift64*, so a seed gives the same frames in every simulator
  class ofw_random;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  function automatic bit [7:0] hash_pixel(int x, int y, int seed);
    bit [31:0] h = 32'(x * 73856093) ^ 32'(y * 19349663) ^ 32'(seed * 83492791);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h[7:0];
  endfunction

  function automatic bit [7:0] clamp_pixel(int value);
    if (value < 0) return 0;
    if (value > 255) return 255;
    return 8'(value);
  endfunction

  typedef enum {TEXTURE, FLAT, STRIPES, CHECKER} pattern_e;

  // Pattern in the object's own coordinates
  function automatic bit [7:0] pattern_pixel(pattern_e pattern, int u, int v, int seed, int level, int contrast);
    case (pattern)
      FLAT: return clamp_pixel(level);
      STRIPES: return clamp_pixel(level + (((u + 64) / 3) % 2 == 0 ? contrast / 2 : -contrast / 2));
      CHECKER: return clamp_pixel(level + ((((u + 64) / 4) + ((v + 64) / 4)) % 2 == 0 ? contrast / 2 : -contrast / 2));
      default: return clamp_pixel(level - contrast / 2 + int'(hash_pixel(u, v, seed)) * contrast / 256);
    endcase
  endfunction

  class ofw_sprite;
    int x;
    int y;
    int width;
    int height;
    int vx;
    int vy;
    pattern_e pattern;
    int seed;
    int level;
    int contrast;

    function new(int x, int y, int width, int height, int vx, int vy, pattern_e pattern = TEXTURE,
                 int seed = 1, int level = 128, int contrast = 200);
      this.x = x;
      this.y = y;
      this.width = width;
      this.height = height;
      this.vx = vx;
      this.vy = vy;
      this.pattern = pattern;
      this.seed = seed;
      this.level = level;
      this.contrast = contrast;
    endfunction
  endclass

  // Sprites over a background that may pan, plus optional noise per frame
  class ofw_scene;
    ofw_sprite sprites[$];
    pattern_e background = TEXTURE;
    int background_seed = 11;
    int background_level = 100;
    int background_contrast = 160;
    int pan_x = 0;
    int pan_y = 0;
    int noise = 0;
    int noise_seed = 5;

    function void add(ofw_sprite sprite);
      sprites.push_back(sprite);
    endfunction

    function void render(int t, ref frame_t frame);
      int left[$];
      int top[$];
      foreach (sprites[n]) begin
        left.push_back(sprites[n].x + sprites[n].vx * t);
        top.push_back(sprites[n].y + sprites[n].vy * t);
      end
      for (int py = 0; py < HEIGHT; py++) begin
        for (int px = 0; px < WIDTH; px++) begin
          bit [7:0] value = pattern_pixel(background, px - pan_x * t, py - pan_y * t, background_seed,
                                          background_level, background_contrast);
          for (int n = sprites.size() - 1; n >= 0; n--) begin
            int u = px - left[n];
            int v = py - top[n];
            if (u >= 0 && u < sprites[n].width && v >= 0 && v < sprites[n].height) begin
              value = pattern_pixel(sprites[n].pattern, u, v, sprites[n].seed, sprites[n].level,
                                    sprites[n].contrast);
              break;
            end
          end
          if (noise > 0)
            value = clamp_pixel(int'(value) + int'(hash_pixel(px, py, noise_seed + 7919 * t)) % (noise + 1) - noise / 2);
          frame[py][8 * px +: 8] = value;
        end
      end
    endfunction
  endclass

  function automatic bit [63:0] beat_data(const ref frame_t frame, input int beat);
    return frame[beat / 16][64 * (beat % 16) +: 64];
  endfunction

endpackage

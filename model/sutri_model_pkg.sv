// Reference model of Sutri-PFU: fan words and paint slots in, pixel beats out
package sutri_model_pkg;

  localparam int SAMPLE_X [4] = '{6, 14, 2, 10};
  localparam int SAMPLE_Y [4] = '{2, 6, 10, 14};

  // Loop bounds are variables rather than parameters. Verilator unrolls
  // loops with constant bounds, and these nests then take minutes to build.
  int bank_count = 4;
  int lane_count = 32;
  int row_count = 4;
  int column_count = 8;
  int edge_count = 3;
  int tile_blocks = 128;
  int tile_pixels = 64;

  function automatic int div255(int value);
    return (value + 128 + ((value + 128) >> 8)) >> 8;
  endfunction

  // floor division by a power of two on signed values
  function automatic longint floor_shift(longint value, int bits);
    return value >>> bits;
  endfunction

  class sutri_paint;
    bit gradient;
    bit [31:0] color0;
    bit [31:0] color1;
    int dx;
    int dy;
    int base;

    function new(bit gradient = 0, bit [31:0] color0 = 0, bit [31:0] color1 = 0,
                 int dx = 0, int dy = 0, int base = 0);
      this.gradient = gradient;
      this.color0 = color0;
      this.color1 = color1;
      this.dx = dx;
      this.dy = dy;
      this.base = base;
    endfunction

    function sutri_paint copy();
      sutri_paint other = new();
      other.gradient = gradient;
      other.color0 = color0;
      other.color1 = color1;
      other.dx = dx;
      other.dy = dy;
      other.base = base;
      return other;
    endfunction

    function bit same(sutri_paint other);
      return gradient == other.gradient && color0 == other.color0 &&
             color1 == other.color1 && dx == other.dx && dy == other.dy &&
             base == other.base;
    endfunction

    // straight colour at a canvas pixel
    function bit [31:0] color_at(int x, int y);
      longint t;
      int f;
      bit [31:0] result;
      if (!gradient)
        return color0;
      t = longint'(base) + longint'(dx) * longint'(x) + longint'(dy) * longint'(y);
      if (t < 0)
        f = 0;
      else if (t >= 64'sd255 * 64'sd65536)
        f = 255;
      else
        f = int'(t >> 16);
      for (int ch = 0; ch < bank_count; ch++) begin
        int c0 = int'(color0[8 * ch +: 8]);
        int c1 = int'(color1[8 * ch +: 8]);
        result[8 * ch +: 8] = 8'(div255(c0 * (255 - f) + c1 * f));
      end
      return result;
    endfunction

    // premultiplied pixel for n samples of four inside
    function bit [31:0] shade(int x, int y, int n);
      bit [31:0] c;
      int alpha;
      bit [31:0] result;
      if (n == 0)
        return 32'h0;
      c = color_at(x, y);
      alpha = (int'(c[31:24]) * n + 2) >> 2;
      result[31:24] = 8'(alpha);
      for (int ch = 0; ch < edge_count; ch++)
        result[8 * ch +: 8] = 8'(div255(int'(c[8 * ch +: 8]) * alpha));
      return result;
    endfunction

    function string describe();
      return $sformatf("kind %0d color0 %08h color1 %08h dx %0d dy %0d base %0d",
                       gradient, color0, color1, dx, dy, base);
    endfunction
  endclass

  class sutri_fan;
    bit [15:0] vx [3];
    bit [15:0] vy [3];
    bit sign;
    bit last;
    bit even_odd;
    bit [1:0] slot;
    bit [7:0] tag;
    bit [5:0] tile_x;
    bit [5:0] tile_y;

    function new(bit [15:0] x0 = 0, bit [15:0] y0 = 0, bit [15:0] x1 = 0,
                 bit [15:0] y1 = 0, bit [15:0] x2 = 0, bit [15:0] y2 = 0,
                 bit sign = 0, bit last = 0, bit even_odd = 0, bit [1:0] slot = 0,
                 bit [7:0] tag = 0, bit [5:0] tile_x = 0, bit [5:0] tile_y = 0);
      vx[0] = x0;
      vy[0] = y0;
      vx[1] = x1;
      vy[1] = y1;
      vx[2] = x2;
      vy[2] = y2;
      this.sign = sign;
      this.last = last;
      this.even_odd = even_odd;
      this.slot = slot;
      this.tag = tag;
      this.tile_x = tile_x;
      this.tile_y = tile_y;
    endfunction

    function bit [127:0] word();
      bit [127:0] w = '0;
      w[15:0] = vx[0];
      w[31:16] = vy[0];
      w[47:32] = vx[1];
      w[63:48] = vy[1];
      w[79:64] = vx[2];
      w[95:80] = vy[2];
      w[96] = sign;
      w[97] = last;
      w[98] = even_odd;
      w[100:99] = slot;
      w[108:101] = tag;
      w[114:109] = tile_x;
      w[120:115] = tile_y;
      return w;
    endfunction

    function void decode(bit [127:0] w);
      vx[0] = w[15:0];
      vy[0] = w[31:16];
      vx[1] = w[47:32];
      vy[1] = w[63:48];
      vx[2] = w[79:64];
      vy[2] = w[95:80];
      sign = w[96];
      last = w[97];
      even_odd = w[98];
      slot = w[100:99];
      tag = w[108:101];
      tile_x = w[114:109];
      tile_y = w[120:115];
    endfunction
  endclass

  // one row of 8 pixels, coverage only; the paint is applied per pass
  class sutri_beat;
    bit [11:0] x;
    bit [11:0] y;
    bit [7:0] mask;
    int n [8];

    function bit [255:0] data(sutri_paint paint);
      bit [255:0] result;
      for (int k = 0; k < column_count; k++)
        result[32 * k +: 32] = paint.shade(int'(x) + k, int'(y), n[k]);
      return result;
    endfunction
  endclass

  class sutri_pass;
    int number;
    bit [7:0] tag;
    bit [1:0] slot;
    bit [5:0] tile_x;
    bit [5:0] tile_y;
    bit even_odd;
    bit empty;
    int bx_min;
    int bx_max;
    int by_min;
    int by_max;
    sutri_beat beats [$];
  endclass

  class sutri_model;
    byte unsigned counts [4][128][32];
    bit box_valid;
    int box_bx_min;
    int box_bx_max;
    int box_by_min;
    int box_by_max;
    longint fan_count;
    longint block_count;
    longint beat_count;
    int pass_count;
    int fan_blocks [$];
    sutri_pass passes [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int bank = 0; bank < bank_count; bank++)
        for (int block = 0; block < tile_blocks; block++)
          for (int lane = 0; lane < lane_count; lane++)
            counts[bank][block][lane] = 0;
      box_valid = 0;
      fan_count = 0;
      block_count = 0;
      beat_count = 0;
      pass_count = 0;
      fan_blocks.delete();
      passes.delete();
    endfunction

    // stencil one fan; returns the number of blocks it walks
    function int stencil(sutri_fan fan);
      longint x [3];
      longint y [3];
      longint area;
      longint a [3];
      longint b [3];
      longint c [3];
      longint bias [3];
      longint x_min;
      longint x_max;
      longint y_min;
      longint y_max;
      int px_min;
      int px_max;
      int py_min;
      int py_max;
      int bx_min;
      int bx_max;
      int by_min;
      int by_max;
      int walked;

      // tile-relative vertices
      for (int i = 0; i < edge_count; i++) begin
        x[i] = longint'(fan.vx[i]) - 64'sd1024 * longint'(fan.tile_x);
        y[i] = longint'(fan.vy[i]) - 64'sd1024 * longint'(fan.tile_y);
      end

      // orientation
      area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
      if (area == 0)
        return 0;
      if (area < 0) begin
        longint swap_x = x[1];
        longint swap_y = y[1];
        x[1] = x[2];
        y[1] = y[2];
        x[2] = swap_x;
        y[2] = swap_y;
      end

      // edge functions with the top-left bias
      for (int i = 0; i < edge_count; i++) begin
        int j = (i + 1) % 3;
        a[i] = y[i] - y[j];
        b[i] = x[j] - x[i];
        c[i] = x[i] * y[j] - x[j] * y[i];
        bias[i] = (a[i] > 0 || (a[i] == 0 && b[i] > 0)) ? 0 : 1;
      end

      // block box, clipped to the tile
      x_min = x[0];
      x_max = x[0];
      y_min = y[0];
      y_max = y[0];
      for (int i = 1; i < edge_count; i++) begin
        if (x[i] < x_min) x_min = x[i];
        if (x[i] > x_max) x_max = x[i];
        if (y[i] < y_min) y_min = y[i];
        if (y[i] > y_max) y_max = y[i];
      end
      px_min = int'(floor_shift(x_min, 4));
      px_max = int'(floor_shift(x_max, 4));
      py_min = int'(floor_shift(y_min, 4));
      py_max = int'(floor_shift(y_max, 4));
      if (px_max < 0 || py_max < 0 || px_min > 63 || py_min > 63)
        return 0;
      if (px_min < 0) px_min = 0;
      if (py_min < 0) py_min = 0;
      if (px_max > 63) px_max = 63;
      if (py_max > 63) py_max = 63;
      bx_min = px_min / 8;
      bx_max = px_max / 8;
      by_min = py_min / 4;
      by_max = py_max / 4;

      // walk and count
      walked = 0;
      for (int by = by_min; by <= by_max; by++) begin
        for (int bx = bx_min; bx <= bx_max; bx++) begin
          int block = by * 8 + bx;
          walked++;
          for (int lane = 0; lane < lane_count; lane++) begin
            int px = 8 * bx + lane % 8;
            int py = 4 * by + lane / 8;
            for (int bank = 0; bank < bank_count; bank++) begin
              longint sx = 16 * px + SAMPLE_X[bank];
              longint sy = 16 * py + SAMPLE_Y[bank];
              bit covered = 1;
              for (int i = 0; i < edge_count; i++)
                if (a[i] * sx + b[i] * sy + c[i] - bias[i] < 0)
                  covered = 0;
              if (covered)
                counts[bank][block][lane] = fan.sign ? counts[bank][block][lane] - 8'd1
                                                     : counts[bank][block][lane] + 8'd1;
            end
          end
        end
      end

      // path box
      if (!box_valid) begin
        box_valid = 1;
        box_bx_min = bx_min;
        box_bx_max = bx_max;
        box_by_min = by_min;
        box_by_max = by_max;
      end else begin
        if (bx_min < box_bx_min) box_bx_min = bx_min;
        if (bx_max > box_bx_max) box_bx_max = bx_max;
        if (by_min < box_by_min) box_by_min = by_min;
        if (by_max > box_by_max) box_by_max = by_max;
      end
      return walked;
    endfunction

    // cover pass of the path that the end fan closes
    function sutri_pass cover_pass(sutri_fan fan);
      sutri_pass pass = new();
      pass_count++;
      pass.number = pass_count;
      pass.tag = fan.tag;
      pass.slot = fan.slot;
      pass.tile_x = fan.tile_x;
      pass.tile_y = fan.tile_y;
      pass.even_odd = fan.even_odd;
      pass.empty = !box_valid;
      if (!box_valid)
        return pass;
      pass.bx_min = box_bx_min;
      pass.bx_max = box_bx_max;
      pass.by_min = box_by_min;
      pass.by_max = box_by_max;
      for (int by = box_by_min; by <= box_by_max; by++) begin
        for (int bx = box_bx_min; bx <= box_bx_max; bx++) begin
          int block = by * 8 + bx;
          for (int row = 0; row < row_count; row++) begin
            sutri_beat beat = new();
            beat.x = 12'(64 * fan.tile_x + 8 * bx);
            beat.y = 12'(64 * fan.tile_y + 4 * by + row);
            beat.mask = 0;
            for (int col = 0; col < column_count; col++) begin
              int lane = 8 * row + col;
              beat.n[col] = 0;
              for (int bank = 0; bank < bank_count; bank++) begin
                byte unsigned count = counts[bank][block][lane];
                bit in_path = fan.even_odd ? count[0] : (count != 0);
                if (in_path)
                  beat.n[col]++;
                counts[bank][block][lane] = 0;
              end
              beat.mask[col] = beat.n[col] > 0;
            end
            if (beat.mask != 0)
              pass.beats.push_back(beat);
          end
        end
      end
      box_valid = 0;
      beat_count += pass.beats.size();
      return pass;
    endfunction

    // a fan taken on the fan link
    function void push_word(bit [127:0] word);
      sutri_fan fan = new();
      int walked;
      fan.decode(word);
      walked = stencil(fan);
      fan_count++;
      block_count += walked;
      fan_blocks.push_back(walked);
      if (fan.last)
        passes.push_back(cover_pass(fan));
    endfunction

    // number of samples whose count is not zero
    function int live_counts();
      int total = 0;
      for (int bank = 0; bank < bank_count; bank++)
        for (int block = 0; block < tile_blocks; block++)
          for (int lane = 0; lane < lane_count; lane++)
            if (counts[bank][block][lane] != 0)
              total++;
      return total;
    endfunction
  endclass

endpackage

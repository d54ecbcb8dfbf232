// Random source and pixel scoreboard of the top-level testbench
package sutri_tb_pkg;
  import sutri_model_pkg::*;

  // Own generator, so that a seed gives the same traffic in every simulator
  // and a netlist run that reseeds $urandom still sends the same fans.
  class sutri_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class sutri_expected_pass;
    sutri_pass pass;
    int alive [$];
    bit started;
    int next_beat;
  endclass

  // Each pass may see any committed version of its slot from the one live
  // when its end fan was taken up to the newest one committed before the
  // pass is known to have started; its beats must all agree with one of
  // them, and passes of one slot never go back to an older version.
  class sutri_scoreboard;
    sutri_paint history [4][$];
    int epoch_issued [4];
    int epoch_done [4];
    int epoch_floor [4];
    sutri_expected_pass open [$];
    int retired;
    int passes_added;
    bit [7:0] tags [$];

    function new();
      for (int s = 0; s < 4; s++) begin
        sutri_paint blank = new();
        history[s].push_back(blank);
        epoch_issued[s] = 0;
        epoch_done[s] = 0;
        epoch_floor[s] = 0;
      end
      retired = 0;
      passes_added = 0;
    endfunction

    function sutri_paint live(int slot);
      return history[slot][epoch_done[slot]];
    endfunction

    function void commit_issued(int slot, sutri_paint paint);
      history[slot].push_back(paint.copy());
      epoch_issued[slot] = history[slot].size() - 1;
      foreach (open[i])
        if (open[i].pass.slot == slot && !open[i].started)
          open[i].alive.push_back(epoch_issued[slot]);
    endfunction

    function void commit_done(int slot);
      epoch_done[slot] = epoch_issued[slot];
    endfunction

    function void add_pass(sutri_pass pass);
      sutri_expected_pass entry = new();
      int slot = pass.slot;
      int low = epoch_done[slot] > epoch_floor[slot] ? epoch_done[slot] : epoch_floor[slot];
      entry.pass = pass;
      for (int e = low; e <= epoch_issued[slot]; e++)
        entry.alive.push_back(e);
      entry.started = 0;
      entry.next_beat = 0;
      open.push_back(entry);
      tags.push_back(pass.tag);
      passes_added++;
    endfunction

    // PASS_STARTED showed at least this many passes
    function void mark_started(int count);
      foreach (open[i])
        if (open[i].pass.number <= count)
          open[i].started = 1;
    endfunction

    // the pass cannot have started before the newest commit of its slot
    function void require_newest(int number);
      foreach (open[i])
        if (open[i].pass.number == number) begin
          int newest = epoch_done[open[i].pass.slot];
          int kept [$];
          foreach (open[i].alive[k])
            if (open[i].alive[k] >= newest)
              kept.push_back(open[i].alive[k]);
          open[i].alive = kept;
        end
    endfunction

    function void retire_empty();
      while (open.size() > 0 && open[0].pass.beats.size() == 0) begin
        void'(open.pop_front());
        retired++;
      end
    endfunction

    function int remaining_beats();
      int total = 0;
      foreach (open[i])
        total += open[i].pass.beats.size() - open[i].next_beat;
      return total;
    endfunction

    // number of the pass that the next beat belongs to, 0 if none
    function int head_number();
      retire_empty();
      return open.size() > 0 ? open[0].pass.number : 0;
    endfunction

    // returns "" when the beat matches, else a description of the mismatch
    function string check_beat(bit [11:0] x, bit [11:0] y, bit [7:0] mask, bit [255:0] data,
                               output bit pass_finished);
      sutri_expected_pass head;
      sutri_beat beat;
      sutri_paint paint;
      int kept [$];
      string message = "";
      pass_finished = 0;
      retire_empty();
      if (open.size() == 0)
        return $sformatf("unexpected beat x %0d y %0d mask %02h", x, y, mask);
      head = open[0];
      beat = head.pass.beats[head.next_beat];
      if (x != beat.x || y != beat.y || mask != beat.mask)
        message = $sformatf("pass %0d tag %02h beat %0d: got x %0d y %0d mask %02h, want x %0d y %0d mask %02h",
                            head.pass.number, head.pass.tag, head.next_beat, x, y, mask,
                            beat.x, beat.y, beat.mask);
      foreach (head.alive[k]) begin
        paint = history[head.pass.slot][head.alive[k]];
        if (beat.data(paint) == data)
          kept.push_back(head.alive[k]);
      end
      if (kept.size() == 0) begin
        paint = history[head.pass.slot][head.alive[0]];
        if (message == "")
          message = $sformatf("pass %0d tag %02h beat %0d x %0d y %0d: data %h, want %h (slot %0d %s, %0d versions tried)",
                              head.pass.number, head.pass.tag, head.next_beat, x, y, data,
                              beat.data(paint), head.pass.slot, paint.describe(), head.alive.size());
      end else begin
        head.alive = kept;
      end
      head.started = 1;
      head.next_beat++;
      if (head.next_beat == head.pass.beats.size()) begin
        epoch_floor[head.pass.slot] = head.alive[0];
        void'(open.pop_front());
        retired++;
        pass_finished = 1;
        retire_empty();
      end
      return message;
    endfunction

    // a core reset loses every pass in flight
    function void flush();
      open.delete();
      tags.delete();
      retired = 0;
      passes_added = 0;
    endfunction
  endclass

endpackage

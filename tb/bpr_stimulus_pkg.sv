// Stimulus for the goral-bpr testbench: fields, source blocks and descriptors
package bpr_stimulus_pkg;
  import bpr_model_pkg::*;

  // Seeded generator, so that a run repeats exactly from its seed
  class bpr_random;
    int unsigned state;

    function new(int unsigned seed);
      reseed(seed);
    endfunction

    function void reseed(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h6D2B79F5;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class bpr_window_set extends bpr_window_data;
    int tag;

    function new(int window_tag);
      super.new();
      tag = window_tag;
    endfunction

    function logic [127:0] header(int buffer);
      logic [127:0] data;
      data = '0;
      data[7:0] = 8'(KIND_WINDOW);
      data[8] = buffer[0];
      data[31:16] = tag[15:0];
      return data;
    endfunction

    function logic [127:0] payload(int beat);
      logic [127:0] data;
      for (int k = 0; k < 16; k++)
        data[8 * k +: 8] = sample[beat / 256][(beat / 4) % 64][16 * (beat % 4) + k];
      return data;
    endfunction

    // Four views of one smooth scene, each displaced and with its own noise
    function void texture(bpr_random random);
      int grid [15][15];
      int shift_x;
      int shift_y;
      for (int y = 0; y < 15; y++)
        for (int x = 0; x < 15; x++)
          grid[y][x] = random.range(20, 235);
      for (int field = 0; field < 4; field++) begin
        shift_x = random.range(0, 15);
        shift_y = random.range(0, 15);
        for (int y = 0; y < size; y++) begin
          for (int x = 0; x < size; x++) begin
            int sx;
            int sy;
            int gx;
            int gy;
            int fx;
            int fy;
            int value;
            sx = x + shift_x;
            sy = y + shift_y;
            gx = sx / 6;
            gy = sy / 6;
            fx = sx % 6;
            fy = sy % 6;
            value = (grid[gy][gx] * (6 - fx) * (6 - fy) + grid[gy][gx + 1] * fx * (6 - fy)
                     + grid[gy + 1][gx] * (6 - fx) * fy + grid[gy + 1][gx + 1] * fx * fy) / 36;
            value += random.range(-6, 6);
            sample[field][y][x] = 8'(clip(0, 255, value));
          end
        end
      end
    endfunction

    // Hard patterns for the precision run: 0 step, 1 alternating columns,
    // 2 alternating rows, 3 checkerboard, 4 random 0/255, 5 corner step
    function void pattern(int kind, bpr_random random);
      for (int field = 0; field < 4; field++) begin
        for (int y = 0; y < size; y++) begin
          for (int x = 0; x < size; x++) begin
            bit high;
            case (kind)
              0: high = x >= 29 + field;
              1: high = (x % 2) == field % 2;
              2: high = (y % 2) == field % 2;
              3: high = ((x + y) % 2) == field % 2;
              4: high = random.chance(50);
              default: high = (x >= 30 && y >= 28 + field) || (x < 30 && y < 28 + field);
            endcase
            sample[field][y][x] = high ? 8'd255 : 8'd0;
          end
        end
      end
    endfunction
  endclass

  class bpr_source_block extends bpr_source_data;
    int tag;
    logic [63:0] ignored [128];

    function new(int source_tag, bpr_random random);
      super.new();
      tag = source_tag;
      for (int beat = 0; beat < 4 * size; beat++)
        ignored[beat] = {random.next(), random.next()};
    endfunction

    function logic [127:0] header(int buffer);
      logic [127:0] data;
      data = '0;
      data[7:0] = 8'(KIND_SOURCE);
      data[8] = buffer[0];
      data[31:16] = tag[15:0];
      return data;
    endfunction

    // Bits [127:64] of a source beat are ignored by the unit, so they carry noise
    function logic [127:0] payload(int beat);
      logic [127:0] data;
      for (int k = 0; k < 8; k++)
        data[8 * k +: 8] = sample[beat / 4][8 * (beat % 4) + k];
      data[127:64] = ignored[beat];
      return data;
    endfunction

    function void flat(int value);
      for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++)
          sample[y][x] = 8'(value);
    endfunction
  endclass

  // Table entry (tx, tb) for a picture distance td scaled to tb
  function automatic logic [31:0] table_entry(int td, int tb);
    int magnitude;
    int tx;
    logic [31:0] data;
    magnitude = td < 0 ? -td : td;
    tx = (16384 + (magnitude >> 1)) / td;
    data = '0;
    data[15:0] = tx[15:0];
    data[23:16] = tb[7:0];
    return data;
  endfunction

  // Residual sign patterns of one 8x8 tile that give the largest transform sums.
  // Walsh rows and columns concentrate every coefficient in one row or one
  // column of the transform, and the Hadamard matrix itself spreads them flat.
  function automatic int walsh(int index, int position);
    return ($countones(index & position) % 2 == 0) ? 1 : -1;
  endfunction

  function automatic int tile_sign(int kind, int line, int row, int column);
    int pattern [8];
    int flip_row;
    int flip_column;
    pattern = '{1, 1, 1, -1, 1, 1, -1, 1};
    flip_row = row == line ? -1 : 1;
    flip_column = column == line ? -1 : 1;
    case (kind)
      0: return 1;
      1: return -1;
      2: return pattern[row];
      3: return pattern[column];
      4: return -pattern[row];
      5: return -pattern[column];
      6: return walsh(row, column);
      7: return -walsh(row, column);
      8: return flip_row;
      9: return flip_column;
      10: return walsh(line, row) * pattern[(column + line) % 8];
      11: return pattern[(row + line) % 8] * walsh(line, column);
      12: return walsh(line, row) * (column == 7 - line ? -1 : 1);
      13: return (row == 7 - line ? -1 : 1) * walsh(line, column);
      14: return flip_row * flip_column;
      default: return -walsh(row ^ line, column);
    endcase
  endfunction

  localparam int TILE_KINDS = 16;

  // A window set's tag must differ from the tags of this many sets before it
  localparam int TAG_HISTORY = 2;

  // Source blocks and descriptors around one window set
  class bpr_job_maker;
    bpr_random random;
    bpr_model model;
    bpr_descriptor job;

    function new(bpr_random generator);
      random = generator;
      model = new();
    endfunction

    // Block of the given size placed at an offset inside the window
    function void start(int tag, bpr_window_set window, int source_tag, int width, int height, int offset_x, int offset_y);
      job = new();
      job.tag = tag;
      job.window_tag = window.tag;
      job.source_tag = source_tag;
      job.width = width;
      job.height = height;
      job.window_x = random.range(-offset_x, 2000);
      job.window_y = random.range(-offset_y, 1000);
      job.block_x = job.window_x + offset_x;
      job.block_y = job.window_y + offset_y;
      job.lambda = random.range(64, 2048);
      job.bank = 0;
      // Reference 0 same parity, 1 opposite, 2 outside the window set, 3 same parity
      job.map[0] = 'b01_00_11_01 | (random.range(0, 255) << 8);
      job.map[1] = 'b01_00_11_01 | (random.range(0, 255) << 8);
      job.reference[0] = random.range(0, 1);
      job.reference[1] = random.range(0, 1);
      for (int list = 0; list < 2; list++) begin
        job.mv_x[list] = 0;
        job.mv_y[list] = 0;
        job.mvp_x[list] = 0;
        job.mvp_y[list] = 0;
        job.entry_mvp[list] = 0;
        job.entry_tmvp[list] = 0;
      end
      model.job = job;
      model.window = window;
    endfunction

    function int offset_x();
      return job.block_x - job.window_x;
    endfunction

    function int offset_y();
      return job.block_y - job.window_y;
    endfunction

    // Integer centre so that the whole refinement stays inside the window
    function void centre(int list, int margin);
      int low_x;
      int high_x;
      int low_y;
      int high_y;
      low_x = 4 + margin - offset_x();
      high_x = 60 - job.width - margin - offset_x();
      low_y = 4 + margin - offset_y();
      high_y = 60 - job.height - margin - offset_y();
      job.mv_x[list] = 4 * random.range(low_x, high_x) + random.range(0, 3);
      job.mv_y[list] = 4 * random.range(low_y, high_y) + random.range(0, 3);
      job.mvp_x[list] = (job.mv_x[list] & ~3) + random.range(-24, 24);
      job.mvp_y[list] = (job.mv_y[list] & ~3) + random.range(-24, 24);
    endfunction

    // A vector near a list's centre with the asked phase: 0 integer, 2 half, 1 or 3 quarter, -1 any
    function int near(int base, int spread, int phase);
      int value;
      value = (base & ~3) + 4 * random.range(-spread, spread);
      if (phase < 0)
        value += random.range(0, 3);
      else
        value += phase;
      return value;
    endfunction

    function int any_phase();
      return random.range(0, 3);
    endfunction

    function int fractional_phase();
      return random.range(1, 3);
    endfunction

    function void spatial(int slot, int index, int direction, int reference0, int reference1, int x0, int y0, int x1, int y1);
      job.spatial_valid[slot] = 1;
      job.spatial_index[slot] = index;
      job.spatial_direction[slot] = direction;
      job.spatial_reference[slot][0] = reference0;
      job.spatial_reference[slot][1] = reference1;
      job.spatial_mv_x[slot][0] = x0;
      job.spatial_mv_y[slot][0] = y0;
      job.spatial_mv_x[slot][1] = x1;
      job.spatial_mv_y[slot][1] = y1;

      // A list that the direction does not use is ignored, so it carries noise
      if (direction == 2) begin
        job.spatial_reference[slot][0] = random.range(0, 7);
        job.spatial_mv_x[slot][0] = random.range(-32768, 32767);
        job.spatial_mv_y[slot][0] = random.range(-32768, 32767);
      end
      if (direction == 1) begin
        job.spatial_reference[slot][1] = random.range(0, 7);
        job.spatial_mv_x[slot][1] = random.range(-32768, 32767);
        job.spatial_mv_y[slot][1] = random.range(-32768, 32767);
      end
    endfunction

    function void no_spatial(int slot);
      job.spatial_valid[slot] = 0;
      job.spatial_index[slot] = random.range(0, 7);
      job.spatial_direction[slot] = random.range(0, 3);
      job.spatial_mv_x[slot][0] = random.range(-32768, 32767);
      job.spatial_mv_y[slot][1] = random.range(-32768, 32767);
    endfunction

    // Five merge candidates (temporal and four spatial) around the centres.
    // Entries 0 and 1 leave a vector unchanged, 2 negates it, 3 halves or doubles it.
    function void merge_set(bit fractional_only, int repeat_percent);
      int order [5];
      int phase;
      for (int i = 0; i < 5; i++)
        order[i] = i;
      for (int i = 4; i > 0; i--) begin
        int j;
        int swap;
        j = random.range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end

      job.tmvp_valid = 1;
      job.tmvp_index = order[4];
      job.tmvp_direction = random.range(1, 3);
      job.entry_tmvp[0] = fractional_only ? random.range(0, 1) : random.range(0, 3);
      job.entry_tmvp[1] = fractional_only ? random.range(0, 2) : random.range(0, 3);
      phase = fractional_only ? fractional_phase() : any_phase();
      job.mvcol_x = random.range(-30, 30);
      job.mvcol_y = 4 * random.range(-7, 7) + phase;
      if (job.tmvp_direction == 1 && job.entry_tmvp[0] != 2) begin
        job.mvcol_x = near(job.mv_x[0], 2, -1);
        job.mvcol_y = near(job.mv_y[0], 2, phase);
      end

      for (int slot = 0; slot < 4; slot++) begin
        int direction;
        int x [2];
        int y [2];
        int reference [2];
        direction = random.range(1, 3);
        for (int list = 0; list < 2; list++) begin
          reference[list] = random.chance(80) ? job.reference[list] : random.range(0, 1);
          if (random.chance(10))
            reference[list] = 3;
          x[list] = near(job.mv_x[list], 3, any_phase());
          y[list] = near(job.mv_y[list], 3, fractional_only ? fractional_phase() : any_phase());
        end
        spatial(slot, order[slot], direction, reference[0], reference[1], x[0], y[0], x[1], y[1]);

        // Now and then repeat an earlier candidate's motion under a new index
        if (slot > 0 && random.chance(repeat_percent)) begin
          int earlier;
          earlier = random.range(0, slot - 1);
          spatial(slot, order[slot], job.spatial_direction[earlier],
                  job.spatial_reference[earlier][0], job.spatial_reference[earlier][1],
                  job.spatial_mv_x[earlier][0], job.spatial_mv_y[earlier][0],
                  job.spatial_mv_x[earlier][1], job.spatial_mv_y[earlier][1]);
        end
      end
    endfunction

    // Prediction of one list at a vector, uni-rounded, into model slot
    function bit predict(int slot, int list, int reference, int vector_x, int vector_y);
      if (!model.available(list, reference, vector_x, vector_y, 0))
        return 0;
      model.interpolate(slot, model.field, model.qx, model.qy);
      return 1;
    endfunction

    // Source block near a chosen truth: one list, both lists or one merge candidate
    function void make_source(bpr_source_block block, int noise);
      int truth;
      bit ok [2];
      int x [2];
      int y [2];
      int reference [2];
      truth = random.range(0, 3);
      for (int list = 0; list < 2; list++) begin
        reference[list] = job.reference[list];
        x[list] = (job.mv_x[list] & ~3) + random.range(-3, 3);
        y[list] = (job.mv_y[list] & ~3) + random.range(-3, 3);
      end
      if (truth == 3 && job.spatial_valid[0]) begin
        int slot;
        slot = random.range(0, 3);
        for (int list = 0; list < 2; list++) begin
          reference[list] = job.spatial_reference[slot][list];
          x[list] = job.spatial_mv_x[slot][list];
          y[list] = job.spatial_mv_y[slot][list];
        end
        truth = job.spatial_direction[slot] - 1;
      end
      ok[0] = truth != 1 && predict(0, 0, reference[0], x[0], y[0]);
      ok[1] = truth != 0 && predict(1, 1, reference[1], x[1], y[1]);
      for (int row = 0; row < block.size; row++) begin
        for (int column = 0; column < block.size; column++) begin
          int value;
          value = 128;
          if (row < job.height && column < job.width) begin
            if (ok[0] && ok[1])
              value = (model.prediction[0][row][column] + model.prediction[1][row][column] + 64) >>> 7;
            else if (ok[0])
              value = (model.prediction[0][row][column] + 32) >>> 6;
            else if (ok[1])
              value = (model.prediction[1][row][column] + 32) >>> 6;
          end
          value += random.range(-noise, noise);
          block.sample[row][column] = 8'(clip(0, 255, value));
        end
      end
    endfunction

    function bpr_descriptor take();
      return job;
    endfunction
  endclass

  // Fill items and descriptors queued for the drivers, in the order that the jobs use them
  class bpr_traffic;
    bpr_random random;
    bpr_job_maker maker;
    logic [127:0] fill_queue [$];
    logic [127:0] job_queue [$];
    int next_window_buffer;
    int next_source_buffer;
    int next_window_tag;
    int next_source_tag;
    int next_job_tag;
    int jobs_sent;
    bpr_source_block last_source;

    // Sender duties: tags of the latest window sets, and the first fault
    int window_history [$];
    string sender_fault;

    function new(bpr_random generator);
      random = generator;
      maker = new(generator);
      next_window_buffer = 0;
      next_source_buffer = 0;
      next_window_tag = 'h0100;
      next_source_tag = 'h0800;
      next_job_tag = 0;
      jobs_sent = 0;
      sender_fault = "";
    endfunction

    // The senders restart at headers and alternate buffers from 0 again
    function void restart();
      fill_queue.delete();
      job_queue.delete();
      next_window_buffer = 0;
      next_source_buffer = 0;
      jobs_sent = 0;
      window_history.delete();
    endfunction

    function bit window_tag_allowed(int tag);
      foreach (window_history[index])
        if (window_history[index] == tag)
          return 0;
      return 1;
    endfunction

    // Fill items, in the order that the jobs use them
    function bpr_window_set new_window();
      bpr_window_set window;
      window = new(next_window_tag);
      next_window_tag = (next_window_tag + 1) & 'hFFFF;
      window.texture(random);
      return window;
    endfunction

    function void queue_window(bpr_window_set window);
      if (!window_tag_allowed(window.tag) && sender_fault == "")
        sender_fault = $sformatf("window set tag %0d repeats a tag of the %0d sets before it", window.tag, TAG_HISTORY);
      window_history.push_back(window.tag);
      if (window_history.size() > TAG_HISTORY)
        void'(window_history.pop_front());
      fill_queue.push_back(window.header(next_window_buffer));
      for (int beat = 0; beat < 16 * window.size; beat++)
        fill_queue.push_back(window.payload(beat));
      next_window_buffer = 1 - next_window_buffer;
    endfunction

    function bpr_source_block new_source();
      bpr_source_block block;
      block = new(next_source_tag, random);
      next_source_tag = (next_source_tag + 1) & 'hFFFF;
      return block;
    endfunction

    function void queue_source(bpr_source_block block);
      fill_queue.push_back(block.header(next_source_buffer));
      for (int beat = 0; beat < 4 * block.size; beat++)
        fill_queue.push_back(block.payload(beat));
      next_source_buffer = 1 - next_source_buffer;
    endfunction

    function void queue_fill_error(int kind);
      logic [127:0] data;
      data = random.wide();
      data[7:0] = 8'(kind);
      fill_queue.push_back(data);
    endfunction

    function void queue_job(bpr_descriptor job);
      for (int beat = 0; beat < 8; beat++)
        job_queue.push_back(job.encode(beat));
      jobs_sent++;
    endfunction

    function int new_job_tag();
      next_job_tag = (next_job_tag + 1) & 'hFFFF;
      return next_job_tag;
    endfunction

    // A job with centres, five merge candidates and a source block near one of them
    function void standard_job(bpr_window_set window, int width, int height, bit fractional, int repeat_percent,
                                int bank, output bpr_descriptor job, input bit queue_now = 1);
      bpr_source_block block;
      int offset_x;
      int offset_y;
      block = new_source();
      offset_x = random.range(10, 54 - (width > 32 ? 32 : width));
      offset_y = random.range(10, 54 - (height > 32 ? 32 : height));
      maker.start(new_job_tag(), window, block.tag, width, height, offset_x, offset_y);
      maker.centre(0, 1);
      maker.centre(1, 1);
      maker.merge_set(fractional, repeat_percent);
      maker.job.bank = bank;
      maker.make_source(block, 3);
      job = maker.take();
      last_source = block;
      if (queue_now) begin
        queue_source(block);
        queue_job(job);
      end
    endfunction


    function void queue_job_with_source(bpr_descriptor job, bit matching = 1);
      bpr_source_block block;
      block = new_source();
      if (matching)
        job.source_tag = block.tag;
      for (int y = 0; y < block.size; y++)
        for (int x = 0; x < block.size; x++)
          block.sample[y][x] = 8'(random.range(0, 255));
      last_source = block;
      queue_source(block);
      queue_job(job);
    endfunction

    // Centre of one list for an edge job, and the step of one sample toward
    // the side (0 top, 1 bottom, 2 left, 3 right). Placement 0 is one sample
    // past the last centre whose edge-side half positions stay in the window,
    // 1 is that last centre, 2 keeps the whole refinement inside, and 3 does the
    // same with a reference outside the window set.
    function void edge_centre(int side, int placement, int width, int height, output int x, output int y,
                              output int step_x, output int step_y);
      x = random.range(8, 56 - width);
      y = random.range(8, 56 - height);
      step_x = side == 2 ? -1 : side == 3 ? 1 : 0;
      step_y = side == 0 ? -1 : side == 1 ? 1 : 0;
      if (placement < 2) begin
        case (side)
          0: y = 4 - (placement == 0 ? 1 : 0);
          1: y = 60 - height + (placement == 0 ? 1 : 0);
          2: x = 4 - (placement == 0 ? 1 : 0);
          default: x = 60 - width + (placement == 0 ? 1 : 0);
        endcase
      end
    endfunction

    // Both lists near window edges. The source is list 0's field one sample
    // past its centre toward its side, and list 1's field gets the same block
    // one sample past its own centre, so each list's edge-side positions would
    // win. Reference 2 is outside the window set (see start).
    function bpr_descriptor edge_job(int width, int height, int side [2], int placement [2],
                                     output bpr_window_set window, output bpr_source_block block);
      int offset_x;
      int offset_y;
      window = new_window();
      block = new_source();
      offset_x = random.range(8, 56 - width);
      offset_y = random.range(8, 56 - height);
      maker.start(new_job_tag(), window, block.tag, width, height, offset_x, offset_y);
      maker.job.lambda = random.range(0, 48);
      maker.job.tmvp_valid = 0;
      for (int slot = 0; slot < 4; slot++)
        maker.no_spatial(slot);

      for (int list = 0; list < 2; list++) begin
        int x;
        int y;
        int step_x;
        int step_y;
        int centre_x;
        int centre_y;
        edge_centre(side[list], placement[list], width, height, x, y, step_x, step_y);
        centre_x = 4 * (x - offset_x);
        centre_y = 4 * (y - offset_y);
        maker.job.reference[list] = placement[list] == 3 ? 2 : 0;
        maker.job.mv_x[list] = centre_x + random.range(0, 3);
        maker.job.mv_y[list] = centre_y + random.range(0, 3);
        maker.job.mvp_x[list] = centre_x + random.range(-6, 6);
        maker.job.mvp_y[list] = centre_y + random.range(-6, 6);
        maker.job.entry_mvp[list] = random.range(0, 1);
        for (int row = 0; row < height; row++) begin
          for (int column = 0; column < width; column++) begin
            if (list == 0)
              block.sample[row][column] = window.sample[0][y + step_y + row][x + step_x + column];
            else
              window.sample[2][y + step_y + row][x + step_x + column] = block.sample[row][column];
          end
        end

        // A merge candidate of this list alone on its edge-side half position
        maker.spatial(list, list + 1, list + 1, 0, 0, centre_x + 2 * step_x, centre_y + 2 * step_y,
                      centre_x + 2 * step_x, centre_y + 2 * step_y);
      end
      queue_window(window);
      queue_source(block);
      queue_job(maker.job);
      return maker.take();
    endfunction

    // Residuals of +255 and -255 only: the source is 0 or 255, and each list's
    // centre reads the complement at an integer position in a window corner,
    // where every half and quarter position is unavailable. The sixteen tiles
    // of a 32 x 32 block take the patterns from first_kind on.
    function bpr_descriptor saturated_job(int first_kind, int corner [2], bit merge_l0, bit merge_bi, bit temporal_l1);
      bpr_window_set window;
      bpr_source_block block;
      int corner_x [2];
      int corner_y [2];
      int index;
      window = new_window();
      block = new_source();
      maker.start(new_job_tag(), window, block.tag, 32, 32, 0, 0);
      maker.job.lambda = random.range(0, 512);
      maker.job.bank = random.range(0, 5);

      for (int tile = 0; tile < 16; tile++) begin
        int kind;
        int line;
        kind = (first_kind + tile) % TILE_KINDS;
        line = random.range(0, 7);
        for (int row = 0; row < 8; row++)
          for (int column = 0; column < 8; column++)
            block.sample[8 * (tile / 4) + row][8 * (tile % 4) + column] =
              tile_sign(kind, line, row, column) > 0 ? 8'd255 : 8'd0;
      end

      for (int list = 0; list < 2; list++) begin
        corner_x[list] = 32 * (corner[list] % 2);
        corner_y[list] = 32 * (corner[list] / 2);
        for (int row = 0; row < 32; row++)
          for (int column = 0; column < 32; column++)
            window.sample[2 * list][corner_y[list] + row][corner_x[list] + column] = 8'd255 - block.sample[row][column];
        maker.job.reference[list] = 0;
        maker.job.mv_x[list] = 4 * corner_x[list];
        maker.job.mv_y[list] = 4 * corner_y[list];
        maker.job.mvp_x[list] = 4 * corner_x[list] + random.range(-40, 40);
        maker.job.mvp_y[list] = 4 * corner_y[list] + random.range(-40, 40);
        maker.job.entry_mvp[list] = random.range(0, 1);
      end

      // Merge candidates on the same centres, list 1 alone always
      maker.job.tmvp_valid = temporal_l1;
      maker.job.tmvp_index = 4;
      maker.job.tmvp_direction = 2;
      maker.job.entry_tmvp[0] = 0;
      maker.job.entry_tmvp[1] = 0;
      maker.job.mvcol_x = 4 * corner_x[1];
      maker.job.mvcol_y = 4 * corner_y[1];
      for (int slot = 0; slot < 4; slot++)
        maker.no_spatial(slot);
      maker.spatial(0, 0, 2, 0, 0, 0, 0, 4 * corner_x[1], 4 * corner_y[1]);
      index = 1;
      if (merge_l0) begin
        maker.spatial(index, index, 1, 0, 0, 4 * corner_x[0], 4 * corner_y[0], 0, 0);
        index++;
      end
      if (merge_bi)
        maker.spatial(index, index, 3, 0, 0, 4 * corner_x[0], 4 * corner_y[0], 4 * corner_x[1], 4 * corner_y[1]);
      queue_window(window);
      queue_source(block);
      queue_job(maker.job);
      return maker.take();
    endfunction
  endclass

endpackage

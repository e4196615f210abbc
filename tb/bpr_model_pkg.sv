// Reference model of goral-bpr at its ports
package bpr_model_pkg;

  localparam int KIND_WINDOW = 'h57;
  localparam int KIND_SOURCE = 'h53;
  localparam int KIND_JOB = 'h4A;
  localparam int KIND_RESULT = 'h52;

  localparam int STATUS_OK = 0;
  localparam int STATUS_FORMAT = 1;
  localparam int STATUS_SHAPE = 2;
  localparam int STATUS_BANK = 3;
  localparam int STATUS_WINDOW_TAG = 4;
  localparam int STATUS_SOURCE_TAG = 5;
  localparam int STATUS_NO_CANDIDATE = 6;

  localparam int MODE_MERGE = 0;
  localparam int MODE_L0 = 1;
  localparam int MODE_L1 = 2;
  localparam int MODE_BI = 3;

  localparam int NO_COST = -1;

  localparam int WINDOW_BEATS = 1024;
  localparam int SOURCE_BEATS = 128;
  localparam int REGISTER_ID = 32'h42505231;

  // Luma interpolation taps of ITU-T H.265, High efficiency video coding, clause 8.5.3.3.3.1 (fraction 0 unused)
  localparam int TAPS [4][8] = '{
    '{0, 0, 0, 64, 0, 0, 0, 0},
    '{-1, 4, -10, 58, 17, -5, 1, 0},
    '{-1, 4, -11, 40, 40, -11, 4, -1},
    '{0, 1, -5, 17, 58, -10, 4, -1}
  };

  function automatic int sign_extend16(logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int clip(int low, int high, int value);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Vector bits of one difference
  function automatic int difference_bits(int difference);
    int magnitude;
    int log2;
    magnitude = difference < 0 ? -difference : difference;
    if (magnitude == 0)
      return 1;
    log2 = 0;
    while (magnitude > 1) begin
      magnitude = magnitude >> 1;
      log2++;
    end
    return 2 * log2 + 3;
  endfunction

  function automatic int merge_bits(int merge_index);
    return merge_index <= 3 ? merge_index + 1 : 4;
  endfunction

  // Distance scale factor, H.265 clauses 8.5.3.2.7 and 8.5.3.2.8
  function automatic int scale_factor(int tx, int tb);
    return clip(-4096, 4095, (tb * tx + 32) >>> 6);
  endfunction

  function automatic int scale_component(int factor, int component);
    longint product;
    longint magnitude;
    longint scaled;
    product = longint'(factor) * longint'(component);
    magnitude = product < 0 ? -product : product;
    scaled = (magnitude + 127) >>> 8;
    if (product < 0)
      scaled = -scaled;
    return clip(-32768, 32767, int'(scaled));
  endfunction

  function automatic bit shape_accepted(int size);
    return size == 8 || size == 16 || size == 24 || size == 32;
  endfunction

  // Sample stores. Loop bounds are members so that the simulator keeps the loops as loops.
  class bpr_window_data;
    byte unsigned sample [4][64][64];
    int size;

    function new();
      size = 64;
    endfunction
  endclass

  class bpr_source_data;
    byte unsigned sample [32][32];
    int size;

    function new();
      size = 32;
    endfunction
  endclass

  // One merge candidate, spatial or temporal
  class bpr_candidate;
    int index;
    int direction;
    int reference [2];
    int mv_x [2];
    int mv_y [2];

    function bit uses(int list);
      return direction[list] == 1'b1;
    endfunction

    function bit same_motion(bpr_candidate other);
      if (direction != other.direction)
        return 0;
      for (int list = 0; list < 2; list++) begin
        if (uses(list)) begin
          if (reference[list] != other.reference[list])
            return 0;
          if (mv_x[list] != other.mv_x[list] || mv_y[list] != other.mv_y[list])
            return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class bpr_descriptor;
    int kind;
    int tag;
    int window_tag;
    int source_tag;

    int bank;
    bit tmvp_valid;
    int tmvp_index;
    int tmvp_direction;
    int mvcol_x;
    int mvcol_y;
    int entry_tmvp [2];
    int entry_mvp [2];
    int mvp_x [2];
    int mvp_y [2];

    int block_x;
    int block_y;
    int width;
    int height;
    int lambda;
    int window_x;
    int window_y;
    int reference [2];

    int mv_x [2];
    int mv_y [2];
    int map [2];

    bit spatial_valid [4];
    int spatial_index [4];
    int spatial_direction [4];
    int spatial_reference [4][2];
    int spatial_mv_x [4][2];
    int spatial_mv_y [4][2];

    function new();
      kind = KIND_JOB;
      tag = 0;
      window_tag = 0;
      source_tag = 0;
      bank = 0;
      tmvp_valid = 0;
      tmvp_index = 0;
      tmvp_direction = 0;
      mvcol_x = 0;
      mvcol_y = 0;
      lambda = 0;
      block_x = 0;
      block_y = 0;
      width = 32;
      height = 32;
      window_x = 0;
      window_y = 0;
      for (int list = 0; list < 2; list++) begin
        entry_tmvp[list] = 0;
        entry_mvp[list] = 0;
        mvp_x[list] = 0;
        mvp_y[list] = 0;
        reference[list] = 0;
        mv_x[list] = 0;
        mv_y[list] = 0;
        map[list] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        spatial_valid[s] = 0;
        spatial_index[s] = 0;
        spatial_direction[s] = 0;
        for (int list = 0; list < 2; list++) begin
          spatial_reference[s][list] = 0;
          spatial_mv_x[s][list] = 0;
          spatial_mv_y[s][list] = 0;
        end
      end
    endfunction

    function logic [127:0] encode(int beat);
      logic [127:0] data;
      data = '0;
      case (beat)
        0: begin
          data[7:0] = kind[7:0];
          data[31:16] = tag[15:0];
          data[47:32] = window_tag[15:0];
          data[63:48] = source_tag[15:0];
        end
        1: begin
          data[2:0] = bank[2:0];
          data[3] = tmvp_valid;
          data[6:4] = tmvp_index[2:0];
          data[8:7] = tmvp_direction[1:0];
          data[31:16] = mvcol_x[15:0];
          data[47:32] = mvcol_y[15:0];
          data[49:48] = entry_tmvp[0][1:0];
          data[51:50] = entry_tmvp[1][1:0];
          data[53:52] = entry_mvp[0][1:0];
          data[55:54] = entry_mvp[1][1:0];
          data[79:64] = mvp_x[0][15:0];
          data[95:80] = mvp_y[0][15:0];
          data[111:96] = mvp_x[1][15:0];
          data[127:112] = mvp_y[1][15:0];
        end
        2: begin
          data[15:0] = block_x[15:0];
          data[31:16] = block_y[15:0];
          data[37:32] = width[5:0];
          data[45:40] = height[5:0];
          data[63:48] = lambda[15:0];
          data[79:64] = window_x[15:0];
          data[95:80] = window_y[15:0];
          data[98:96] = reference[0][2:0];
          data[102:100] = reference[1][2:0];
        end
        3: begin
          data[15:0] = mv_x[0][15:0];
          data[31:16] = mv_y[0][15:0];
          data[47:32] = mv_x[1][15:0];
          data[63:48] = mv_y[1][15:0];
          data[79:64] = map[0][15:0];
          data[95:80] = map[1][15:0];
        end
        default: begin
          data[0] = spatial_valid[beat - 4];
          data[3:1] = spatial_index[beat - 4][2:0];
          data[5:4] = spatial_direction[beat - 4][1:0];
          data[8:6] = spatial_reference[beat - 4][0][2:0];
          data[11:9] = spatial_reference[beat - 4][1][2:0];
          data[31:16] = spatial_mv_x[beat - 4][0][15:0];
          data[47:32] = spatial_mv_y[beat - 4][0][15:0];
          data[63:48] = spatial_mv_x[beat - 4][1][15:0];
          data[79:64] = spatial_mv_y[beat - 4][1][15:0];
        end
      endcase
      return data;
    endfunction

    function void decode(int beat, logic [127:0] data);
      case (beat)
        0: begin
          kind = int'(data[7:0]);
          tag = int'(data[31:16]);
          window_tag = int'(data[47:32]);
          source_tag = int'(data[63:48]);
        end
        1: begin
          bank = int'(data[2:0]);
          tmvp_valid = data[3];
          tmvp_index = int'(data[6:4]);
          tmvp_direction = int'(data[8:7]);
          mvcol_x = sign_extend16(data[31:16]);
          mvcol_y = sign_extend16(data[47:32]);
          entry_tmvp[0] = int'(data[49:48]);
          entry_tmvp[1] = int'(data[51:50]);
          entry_mvp[0] = int'(data[53:52]);
          entry_mvp[1] = int'(data[55:54]);
          mvp_x[0] = sign_extend16(data[79:64]);
          mvp_y[0] = sign_extend16(data[95:80]);
          mvp_x[1] = sign_extend16(data[111:96]);
          mvp_y[1] = sign_extend16(data[127:112]);
        end
        2: begin
          block_x = int'(data[15:0]);
          block_y = int'(data[31:16]);
          width = int'(data[37:32]);
          height = int'(data[45:40]);
          lambda = int'(data[63:48]);
          window_x = sign_extend16(data[79:64]);
          window_y = sign_extend16(data[95:80]);
          reference[0] = int'(data[98:96]);
          reference[1] = int'(data[102:100]);
        end
        3: begin
          mv_x[0] = sign_extend16(data[15:0]);
          mv_y[0] = sign_extend16(data[31:16]);
          mv_x[1] = sign_extend16(data[47:32]);
          mv_y[1] = sign_extend16(data[63:48]);
          map[0] = int'(data[79:64]);
          map[1] = int'(data[95:80]);
        end
        default: begin
          spatial_valid[beat - 4] = data[0];
          spatial_index[beat - 4] = int'(data[3:1]);
          spatial_direction[beat - 4] = int'(data[5:4]);
          spatial_reference[beat - 4][0] = int'(data[8:6]);
          spatial_reference[beat - 4][1] = int'(data[11:9]);
          spatial_mv_x[beat - 4][0] = sign_extend16(data[31:16]);
          spatial_mv_y[beat - 4][0] = sign_extend16(data[47:32]);
          spatial_mv_x[beat - 4][1] = sign_extend16(data[63:48]);
          spatial_mv_y[beat - 4][1] = sign_extend16(data[79:64]);
        end
      endcase
    endfunction

    function bpr_descriptor copy();
      bpr_descriptor other;
      other = new();
      for (int beat = 0; beat < 8; beat++)
        other.decode(beat, encode(beat));
      return other;
    endfunction
  endclass

  // Result beats and the figures behind them, for messages
  class bpr_result;
    logic [127:0] beat [2];
    int status;
    int evaluations;
    string summary;

    // Best position of each list, whether or not the mode uses it
    bit list_found [2];
    int best_x [2];
    int best_y [2];

    function void format_error(int tag, int code);
      status = code;
      beat[0] = '0;
      beat[1] = '0;
      beat[0][7:0] = 8'(KIND_RESULT);
      beat[0][15:8] = code[7:0];
      beat[0][31:16] = tag[15:0];
      summary = $sformatf("status %0d", code);
    endfunction
  endclass

  // Job function: availability, prediction, cost and decision
  class bpr_model;
    bpr_window_data window;
    bpr_source_data source;
    int tx [4];
    int tb [4];
    int tile;

    function new();
      tile = 8;
    endfunction

    int prediction [2][32][32];
    int horizontal [39][32];

    bpr_descriptor job;
    int pmv_x [2];
    int pmv_y [2];

    // Field and window position of one list's vector
    int field;
    int qx;
    int qy;

    function bit available(int list, int reference, int vector_x, int vector_y, bit refinement);
      int map_bits;
      int xi;
      int yi;
      int low;
      int high;
      map_bits = (job.map[list] >> (2 * reference)) & 3;
      if ((map_bits & 1) == 0)
        return 0;
      if (refinement && (vector_x < -32768 || vector_x > 32767 || vector_y < -32768 || vector_y > 32767))
        return 0;
      field = 2 * list + (map_bits >> 1);
      qx = 4 * (job.block_x - job.window_x) + vector_x;
      qy = 4 * (job.block_y - job.window_y) + vector_y;
      xi = qx >>> 2;
      yi = qy >>> 2;
      low = (qx & 3) != 0 ? xi - 3 : xi;
      high = (qx & 3) != 0 ? xi + job.width + 3 : xi + job.width - 1;
      if (low < 0 || high > 63)
        return 0;
      low = (qy & 3) != 0 ? yi - 3 : yi;
      high = (qy & 3) != 0 ? yi + job.height + 3 : yi + job.height - 1;
      if (low < 0 || high > 63)
        return 0;
      return 1;
    endfunction

    // Luma sample interpolation, H.265 clause 8.5.3.3.3.1, with shift1 = 0,
    // shift2 = 6 and shift3 = 6. Intermediates are kept at full width.
    function void interpolate(int slot, int source_field, int position_x, int position_y);
      int xi;
      int yi;
      int xf;
      int yf;
      int sum;
      xi = position_x >>> 2;
      yi = position_y >>> 2;
      xf = position_x & 3;
      yf = position_y & 3;

      // Horizontal stage over the rows that the vertical taps reach
      for (int row = 0; row < job.height + 7; row++) begin
        int field_row;
        field_row = yi + row - 3;
        if (yf == 0 && (row < 3 || row >= job.height + 3))
          continue;
        for (int column = 0; column < job.width; column++) begin
          if (xf == 0) begin
            horizontal[row][column] = int'(window.sample[source_field][field_row][xi + column]);
          end else begin
            sum = 0;
            for (int tap = 0; tap < 8; tap++)
              sum += TAPS[xf][tap] * int'(window.sample[source_field][field_row][xi + column + tap - 3]);
            horizontal[row][column] = sum;
          end
        end
      end

      // Vertical stage
      for (int row = 0; row < job.height; row++) begin
        for (int column = 0; column < job.width; column++) begin
          if (yf == 0) begin
            if (xf == 0)
              prediction[slot][row][column] = horizontal[row + 3][column] << 6;
            else
              prediction[slot][row][column] = horizontal[row + 3][column];
          end else if (xf == 0) begin
            sum = 0;
            for (int tap = 0; tap < 8; tap++)
              sum += TAPS[yf][tap] * horizontal[row + tap][column];
            prediction[slot][row][column] = sum;
          end else begin
            sum = 0;
            for (int tap = 0; tap < 8; tap++)
              sum += TAPS[yf][tap] * horizontal[row + tap][column];
            prediction[slot][row][column] = sum >>> 6;
          end
        end
      end
    endfunction

    // Default weighted prediction (H.265 clause 8.5.3.3.4.2), then the sum over
    // 8x8 tiles of the rounded Hadamard SATD
    function int distortion(bit bi);
      int residual [8][8];
      int rows [8][8];
      int total;
      total = 0;
      for (int tile_y = 0; tile_y < job.height; tile_y += 8) begin
        for (int tile_x = 0; tile_x < job.width; tile_x += 8) begin
          int satd;
          for (int y = 0; y < tile; y++) begin
            for (int x = 0; x < tile; x++) begin
              int sample;
              if (bi)
                sample = clip(0, 255, (prediction[0][tile_y + y][tile_x + x] + prediction[1][tile_y + y][tile_x + x] + 64) >>> 7);
              else
                sample = clip(0, 255, (prediction[0][tile_y + y][tile_x + x] + 32) >>> 6);
              residual[y][x] = int'(source.sample[tile_y + y][tile_x + x]) - sample;
            end
          end

          // T * D, then (T * D) * T
          for (int i = 0; i < tile; i++) begin
            for (int j = 0; j < tile; j++) begin
              int sum;
              sum = 0;
              for (int k = 0; k < tile; k++)
                sum += ($countones(i & k) % 2 == 0) ? residual[k][j] : -residual[k][j];
              rows[i][j] = sum;
            end
          end
          satd = 0;
          for (int i = 0; i < tile; i++) begin
            for (int j = 0; j < tile; j++) begin
              int sum;
              sum = 0;
              for (int k = 0; k < tile; k++)
                sum += ($countones(k & j) % 2 == 0) ? rows[i][k] : -rows[i][k];
              satd += sum < 0 ? -sum : sum;
            end
          end
          total += (satd + 2) >>> 2;
        end
      end
      return total;
    endfunction

    function int weighted_rate(int rate);
      return int'((longint'(job.lambda) * longint'(rate) + 128) >>> 8);
    endfunction

    function int uni_rate(int list, int vector_x, int vector_y);
      return difference_bits(vector_x - pmv_x[list]) + difference_bits(vector_y - pmv_y[list]) + 2;
    endfunction

    // Cost of one list at one refinement position, or NO_COST when unavailable
    function int uni_cost(int list, int vector_x, int vector_y);
      if (!available(list, job.reference[list], vector_x, vector_y, 1))
        return NO_COST;
      interpolate(0, field, qx, qy);
      return distortion(0) + weighted_rate(uni_rate(list, vector_x, vector_y));
    endfunction

    function int candidate_cost(bpr_candidate candidate);
      int slot;
      slot = 0;
      for (int list = 0; list < 2; list++) begin
        if (candidate.uses(list)) begin
          if (!available(list, candidate.reference[list], candidate.mv_x[list], candidate.mv_y[list], 0))
            return NO_COST;
        end
      end
      for (int list = 0; list < 2; list++) begin
        if (candidate.uses(list)) begin
          void'(available(list, candidate.reference[list], candidate.mv_x[list], candidate.mv_y[list], 0));
          interpolate(slot, field, qx, qy);
          slot++;
        end
      end
      return distortion(slot == 2) + weighted_rate(merge_bits(candidate.index));
    endfunction

    // Whole job; the caller has loaded window, source and the copied table entries
    function bpr_result evaluate(bpr_descriptor descriptor, bit bank_valid, bit window_match, bit source_match);
      bpr_result result;
      bpr_candidate candidates [$];
      bpr_candidate evaluated [$];
      bpr_candidate best_merge;
      int best_merge_cost;
      int centre_x [2];
      int centre_y [2];
      bit list_found [2];
      int best_x [2];
      int best_y [2];
      int best_cost [2];
      int cost_bi;
      int mode;
      int mode_cost;
      int half_steps [8][2];
      int quarter_steps [4][2];

      half_steps = '{'{-2, -2}, '{0, -2}, '{2, -2}, '{-2, 0}, '{2, 0}, '{-2, 2}, '{0, 2}, '{2, 2}};
      quarter_steps = '{'{0, -1}, '{-1, 0}, '{1, 0}, '{0, 1}};

      job = descriptor;
      result = new();
      result.evaluations = 0;

      // Statuses that stop the job before any evaluation
      if (job.kind != KIND_JOB) begin
        result.format_error(job.tag, STATUS_FORMAT);
        return result;
      end
      if (!shape_accepted(job.width) || !shape_accepted(job.height)) begin
        result.format_error(job.tag, STATUS_SHAPE);
        return result;
      end
      if (!bank_valid) begin
        result.format_error(job.tag, STATUS_BANK);
        return result;
      end
      if (!window_match) begin
        result.format_error(job.tag, STATUS_WINDOW_TAG);
        return result;
      end
      if (!source_match) begin
        result.format_error(job.tag, STATUS_SOURCE_TAG);
        return result;
      end

      // Scaled predictors
      for (int list = 0; list < 2; list++) begin
        int factor;
        factor = scale_factor(tx[job.entry_mvp[list]], tb[job.entry_mvp[list]]);
        pmv_x[list] = scale_component(factor, job.mvp_x[list]);
        pmv_y[list] = scale_component(factor, job.mvp_y[list]);
      end

      // Merge candidates in evaluation order, temporal first
      if (job.tmvp_valid && job.tmvp_direction != 0) begin
        bpr_candidate temporal;
        temporal = new();
        temporal.index = job.tmvp_index;
        temporal.direction = job.tmvp_direction;
        for (int list = 0; list < 2; list++) begin
          int factor;
          factor = scale_factor(tx[job.entry_tmvp[list]], tb[job.entry_tmvp[list]]);
          temporal.reference[list] = 0;
          temporal.mv_x[list] = scale_component(factor, job.mvcol_x);
          temporal.mv_y[list] = scale_component(factor, job.mvcol_y);
        end
        candidates.push_back(temporal);
      end
      for (int s = 0; s < 4; s++) begin
        if (job.spatial_valid[s] && job.spatial_direction[s] != 0) begin
          bpr_candidate spatial;
          spatial = new();
          spatial.index = job.spatial_index[s];
          spatial.direction = job.spatial_direction[s];
          for (int list = 0; list < 2; list++) begin
            spatial.reference[list] = job.spatial_reference[s][list];
            spatial.mv_x[list] = job.spatial_mv_x[s][list];
            spatial.mv_y[list] = job.spatial_mv_y[s][list];
          end
          candidates.push_back(spatial);
        end
      end

      best_merge = null;
      best_merge_cost = NO_COST;
      foreach (candidates[c]) begin
        bit repeated;
        int cost;
        repeated = 0;
        foreach (evaluated[e])
          if (candidates[c].same_motion(evaluated[e]))
            repeated = 1;
        if (repeated)
          continue;
        cost = candidate_cost(candidates[c]);
        if (cost == NO_COST)
          continue;
        evaluated.push_back(candidates[c]);
        result.evaluations++;
        if (best_merge == null || cost < best_merge_cost || (cost == best_merge_cost && candidates[c].index < best_merge.index)) begin
          best_merge = candidates[c];
          best_merge_cost = cost;
        end
      end

      // Refinement of each list: centre, half ring, quarter cross
      for (int list = 0; list < 2; list++) begin
        int cost;
        list_found[list] = 0;
        best_cost[list] = NO_COST;
        centre_x[list] = job.mv_x[list] & ~3;
        centre_y[list] = job.mv_y[list] & ~3;
        cost = uni_cost(list, centre_x[list], centre_y[list]);
        if (cost != NO_COST) begin
          list_found[list] = 1;
          best_cost[list] = cost;
          best_x[list] = centre_x[list];
          best_y[list] = centre_y[list];
          result.evaluations++;
        end
        for (int step = 0; step < 8; step++) begin
          cost = uni_cost(list, centre_x[list] + half_steps[step][0], centre_y[list] + half_steps[step][1]);
          if (cost == NO_COST)
            continue;
          result.evaluations++;
          if (!list_found[list] || cost < best_cost[list]) begin
            list_found[list] = 1;
            best_cost[list] = cost;
            best_x[list] = centre_x[list] + half_steps[step][0];
            best_y[list] = centre_y[list] + half_steps[step][1];
          end
        end
        if (list_found[list]) begin
          int half_x;
          int half_y;
          half_x = best_x[list];
          half_y = best_y[list];
          for (int step = 0; step < 4; step++) begin
            cost = uni_cost(list, half_x + quarter_steps[step][0], half_y + quarter_steps[step][1]);
            if (cost == NO_COST)
              continue;
            result.evaluations++;
            if (cost < best_cost[list]) begin
              best_cost[list] = cost;
              best_x[list] = half_x + quarter_steps[step][0];
              best_y[list] = half_y + quarter_steps[step][1];
            end
          end
        end
      end

      // Bi pair of the two best positions
      cost_bi = NO_COST;
      if (list_found[0] && list_found[1]) begin
        for (int list = 0; list < 2; list++) begin
          void'(available(list, job.reference[list], best_x[list], best_y[list], 1));
          interpolate(list, field, qx, qy);
        end
        cost_bi = distortion(1) + weighted_rate(difference_bits(best_x[0] - pmv_x[0]) + difference_bits(best_y[0] - pmv_y[0])
                                               + difference_bits(best_x[1] - pmv_x[1]) + difference_bits(best_y[1] - pmv_y[1]) + 3);
        result.evaluations++;
      end

      // Decision, merge first on a tie
      mode = -1;
      mode_cost = 0;
      if (best_merge != null) begin
        mode = MODE_MERGE;
        mode_cost = best_merge_cost;
      end
      if (list_found[0] && (mode < 0 || best_cost[0] < mode_cost)) begin
        mode = MODE_L0;
        mode_cost = best_cost[0];
      end
      if (list_found[1] && (mode < 0 || best_cost[1] < mode_cost)) begin
        mode = MODE_L1;
        mode_cost = best_cost[1];
      end
      if (cost_bi != NO_COST && (mode < 0 || cost_bi < mode_cost)) begin
        mode = MODE_BI;
        mode_cost = cost_bi;
      end
      if (mode < 0) begin
        result.format_error(job.tag, STATUS_NO_CANDIDATE);
        return result;
      end

      for (int list = 0; list < 2; list++) begin
        result.list_found[list] = list_found[list];
        result.best_x[list] = best_x[list];
        result.best_y[list] = best_y[list];
      end
      result.status = STATUS_OK;
      result.beat[0] = '0;
      result.beat[0][7:0] = 8'(KIND_RESULT);
      result.beat[0][31:16] = job.tag[15:0];
      result.beat[0][33:32] = mode[1:0];
      case (mode)
        MODE_MERGE: begin
          result.beat[0][36:34] = best_merge.index[2:0];
          if (best_merge.uses(0)) begin
            result.beat[0][39:37] = best_merge.reference[0][2:0];
            result.beat[0][63:48] = best_merge.mv_x[0][15:0];
            result.beat[0][79:64] = best_merge.mv_y[0][15:0];
          end
          if (best_merge.uses(1)) begin
            result.beat[0][42:40] = best_merge.reference[1][2:0];
            result.beat[0][95:80] = best_merge.mv_x[1][15:0];
            result.beat[0][111:96] = best_merge.mv_y[1][15:0];
          end
        end
        MODE_L0: begin
          result.beat[0][39:37] = job.reference[0][2:0];
          result.beat[0][63:48] = best_x[0][15:0];
          result.beat[0][79:64] = best_y[0][15:0];
        end
        MODE_L1: begin
          result.beat[0][42:40] = job.reference[1][2:0];
          result.beat[0][95:80] = best_x[1][15:0];
          result.beat[0][111:96] = best_y[1][15:0];
        end
        default: begin
          result.beat[0][39:37] = job.reference[0][2:0];
          result.beat[0][63:48] = best_x[0][15:0];
          result.beat[0][79:64] = best_y[0][15:0];
          result.beat[0][42:40] = job.reference[1][2:0];
          result.beat[0][95:80] = best_x[1][15:0];
          result.beat[0][111:96] = best_y[1][15:0];
        end
      endcase
      result.beat[1][31:0] = best_merge_cost;
      result.beat[1][63:32] = best_cost[0];
      result.beat[1][95:64] = best_cost[1];
      result.beat[1][127:96] = cost_bi;
      result.summary = $sformatf("mode %0d costs merge %0d l0 %0d (%0d,%0d) l1 %0d (%0d,%0d) bi %0d, %0d evaluations",
                                 mode, best_merge_cost, best_cost[0], best_x[0], best_y[0], best_cost[1], best_x[1], best_y[1],
                                 cost_bi, result.evaluations);
      return result;
    endfunction
  endclass

  function automatic string result_fields(logic [127:0] beat0, logic [127:0] beat1);
    return $sformatf("kind %02x status %0d tag %0d mode %0d merge %0d ref %0d/%0d mv0 (%0d,%0d) mv1 (%0d,%0d) costs %0d %0d %0d %0d",
                     beat0[7:0], beat0[15:8], beat0[31:16], beat0[33:32], beat0[36:34], beat0[39:37], beat0[42:40],
                     sign_extend16(beat0[63:48]), sign_extend16(beat0[79:64]), sign_extend16(beat0[95:80]), sign_extend16(beat0[111:96]),
                     int'(beat1[31:0]), int'(beat1[63:32]), int'(beat1[95:64]), int'(beat1[127:96]));
  endfunction

  // Expected result of one handed-over descriptor
  class bpr_expected;
    bpr_result outcome [$];
    int matched;
    int tag;
    int bank;
    int source_buffer;
    int window_buffer;
    int window_set;
    bit window_mismatch;
    bit offered;
  endclass

  // A source buffer that a job has taken stays in use until its result has
  // been transferred, and a later job cannot take it again before a refill.
  typedef enum int {EMPTY, FILLING, FULL, IN_USE} buffer_state_t;

  // Port-level state: fill framing and buffers, descriptor intake and
  // hand-over, results in order, and the register file. At every core edge the
  // bench sets the cycle, calls the check functions with the state before the
  // edge, applies every transfer of the edge and then settles the model.
  class bpr_port_model;
    bpr_model model;

    // Register file
    int bank_valid;
    int table_tx [8][4];
    int table_tb [8][4];
    int jobs_done;
    int job_errors;
    int fill_errors;
    int bank_busy [8];

    // Values a descriptor may still copy while a register reset takes hold
    bit registers_settling;
    int settling_bank_valid;
    int settling_tx [8][4];
    int settling_tb [8][4];

    longint cycle;

    // Fill side
    buffer_state_t window_state [2];
    int window_tag [2];
    longint window_full_edge [2];
    longint window_open_edge [2];
    int window_slack [2];
    longint source_full_edge [2];
    longint source_open_edge [2];
    bpr_window_data window_data [2];
    buffer_state_t source_state [2];
    int source_tag [2];
    bpr_source_data source_data [2];
    int current_window;
    int next_source;
    bit fill_in_item;
    int fill_kind;
    int fill_buffer;
    int fill_tag;
    int fill_count;
    longint fill_header_edge;

    // Job side
    int job_beat;
    longint beat6_edge;
    bpr_descriptor job;
    bpr_expected previous;
    bit windows_released;
    bit copied_valid [2];
    int copied_tx [2][4];
    int copied_tb [2][4];
    int copies;

    // Every hand-over since the last core reset, for directed sequences
    bpr_expected handed_over [$];

    // Result side
    bpr_expected expected [$];
    int result_beat;
    int results_seen;
    int handovers;
    int window_swaps;
    int window_releases;
    int source_handovers;
    int error_results;
    int status_count [7];
    int mode_count [4];

    function new();
      model = new();
      bank_valid = 0;
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 4; entry++) begin
          table_tx[bank][entry] = 0;
          table_tb[bank][entry] = 0;
        end
      end
      registers_settling = 0;
      cycle = 0;
      handovers = 0;
      window_swaps = 0;
      window_releases = 0;
      source_handovers = 0;
      error_results = 0;
      for (int code = 0; code < 7; code++)
        status_count[code] = 0;
      for (int mode = 0; mode < 4; mode++)
        mode_count[mode] = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int buffer = 0; buffer < 2; buffer++) begin
        window_state[buffer] = EMPTY;
        window_tag[buffer] = -1;
        window_full_edge[buffer] = 0;
        window_open_edge[buffer] = 0;
        window_slack[buffer] = 0;
        source_state[buffer] = EMPTY;
        source_tag[buffer] = -1;
        source_full_edge[buffer] = 0;
        source_open_edge[buffer] = 0;
      end
      current_window = -1;
      next_source = 0;
      fill_in_item = 0;
      fill_count = 0;
      fill_header_edge = 0;
      job_beat = 0;
      beat6_edge = 0;
      job = new();
      previous = null;
      windows_released = 0;
      copies = 0;
      expected.delete();
      handed_over.delete();
      result_beat = 0;
      results_seen = 0;
      jobs_done = 0;
      job_errors = 0;
      fill_errors = 0;
      for (int bank = 0; bank < 8; bank++)
        bank_busy[bank] = 0;
    endfunction

    // A register reset has taken hold: keep the old values reachable until it settles
    function void ctl_reset();
      registers_settling = 1;
      settling_bank_valid = bank_valid;
      for (int bank = 0; bank < 8; bank++) begin
        for (int entry = 0; entry < 4; entry++) begin
          settling_tx[bank][entry] = table_tx[bank][entry];
          settling_tb[bank][entry] = table_tb[bank][entry];
          table_tx[bank][entry] = 0;
          table_tb[bank][entry] = 0;
        end
      end
      bank_valid = 0;
    endfunction

    function void ctl_reset_settled();
      registers_settling = 0;
    endfunction

    // Registers
    function logic [31:0] register_value(int address);
      int word;
      int bank;
      int entry;
      logic [31:0] value;
      word = address & 'hFFC;
      value = '0;
      if (word == 'h000)
        value = REGISTER_ID;
      else if (word == 'h004)
        value = 32'(bank_valid);
      else if (word == 'h008) begin
        for (bank = 0; bank < 8; bank++)
          value[4 * bank +: 4] = 4'(bank_busy[bank]);
      end else if (word == 'h00C)
        value = 32'(jobs_done & 'hFFFF);
      else if (word == 'h010)
        value = 32'(job_errors & 'hFFFF);
      else if (word == 'h014)
        value = 32'(fill_errors & 'hFFFF);
      else if (word >= 'h100 && word < 'h180) begin
        bank = (word - 'h100) / 16;
        entry = ((word - 'h100) / 4) % 4;
        value[15:0] = 16'(table_tx[bank][entry]);
        value[23:16] = 8'(table_tb[bank][entry]);
      end
      return value;
    endfunction

    function void register_write(int address, logic [31:0] data);
      int word;
      int bank;
      int entry;
      word = address & 'hFFC;
      if (word == 'h004)
        bank_valid = int'(data[7:0]);
      else if (word >= 'h100 && word < 'h180) begin
        bank = (word - 'h100) / 16;
        entry = ((word - 'h100) / 4) % 4;
        table_tx[bank][entry] = sign_extend16(data[15:0]);
        table_tb[bank][entry] = int'(signed'(data[23:16]));
      end
    endfunction

    // Fill port
    function bit fill_expects_header();
      return !fill_in_item;
    endfunction

    // A buffer is emptied at an edge, and fill_ready rises after it, so the
    // first payload beat goes in from the edge after the one that empties it
    function bit fill_buffer_empty();
      if (fill_kind == KIND_WINDOW)
        return window_state[fill_buffer] == EMPTY && cycle >= window_open_edge[fill_buffer];
      return source_state[fill_buffer] == EMPTY && cycle >= source_open_edge[fill_buffer];
    endfunction

    function bit fill_buffer_may_be_empty();
      return fill_kind == KIND_WINDOW && release_due() && cycle > earliest_release();
    endfunction

    function bit fill_first_payload_pending();
      return fill_in_item && fill_count == 0;
    endfunction

    function bit fill_first_payload_blocked();
      return fill_first_payload_pending() && !fill_buffer_empty() && !fill_buffer_may_be_empty();
    endfunction

    // The release of both window buffers may or may not have happened yet
    function bit fill_first_payload_free();
      return fill_first_payload_pending() && !fill_buffer_empty() && fill_buffer_may_be_empty();
    endfunction

    function bit fill_first_payload_waiting();
      return fill_first_payload_pending() && fill_buffer_empty();
    endfunction

    // Cycles that fill_ready may stay 0 after the model has emptied the buffer
    function int fill_payload_slack();
      return fill_kind == KIND_WINDOW ? window_slack[fill_buffer] : 0;
    endfunction

    function string check_fill();
      if (fill_first_payload_blocked())
        return $sformatf("fill: first payload beat of %s tag %0d accepted while buffer %0d is not empty",
                         fill_kind == KIND_WINDOW ? "window set" : "source block", fill_tag, fill_buffer);
      return "";
    endfunction

    function void apply_fill(logic [127:0] data);
      int payload_beats;
      if (!fill_in_item) begin
        fill_kind = int'(data[7:0]);
        fill_buffer = int'(data[8]);
        fill_tag = int'(data[31:16]);
        fill_count = 0;
        fill_header_edge = cycle;
        if (fill_kind == KIND_WINDOW || fill_kind == KIND_SOURCE)
          fill_in_item = 1;
        else
          fill_errors++;
        return;
      end

      if (fill_kind == KIND_WINDOW) begin
        int window_field;
        int row;
        int column;
        payload_beats = WINDOW_BEATS;
        if (fill_count == 0) begin
          if (window_state[fill_buffer] != EMPTY)
            release_windows(0);
          window_state[fill_buffer] = FILLING;
          window_data[fill_buffer] = new();
        end
        window_field = fill_count / 256;
        row = (fill_count / 4) % 64;
        column = 16 * (fill_count % 4);
        for (int k = 0; k < 16; k++)
          window_data[fill_buffer].sample[window_field][row][column + k] = data[8 * k +: 8];
      end else begin
        int row;
        int column;
        payload_beats = SOURCE_BEATS;
        if (fill_count == 0) begin
          source_state[fill_buffer] = FILLING;
          source_data[fill_buffer] = new();
        end
        row = fill_count / 4;
        column = 8 * (fill_count % 4);
        for (int k = 0; k < 8; k++)
          source_data[fill_buffer].sample[row][column + k] = data[8 * k +: 8];
      end
      fill_count++;
      if (fill_count == payload_beats) begin
        if (fill_kind == KIND_WINDOW) begin
          window_state[fill_buffer] = FULL;
          window_tag[fill_buffer] = fill_tag;
          window_full_edge[fill_buffer] = cycle + 3;
        end else begin
          source_state[fill_buffer] = FULL;
          source_full_edge[fill_buffer] = cycle + 2;
          source_tag[fill_buffer] = fill_tag;
        end
        fill_in_item = 0;
      end
    endfunction

    // A window buffer holds a set only while it is full, and from the edge
    // after the one at which it became full
    function bit window_holds(int buffer, int tag);
      if (buffer < 0)
        return 0;
      return window_state[buffer] == FULL && cycle > window_full_edge[buffer] && window_tag[buffer] == tag;
    endfunction

    // After a descriptor that was handed over without its window_tag, and
    // with no release since, a descriptor whose set neither buffer holds keeps
    // beat 7 waiting for its set in the current buffer
    function bit release_pending();
      // The null test stands alone, because a coverage build of the bench
      // evaluates every operand of ||
      if (previous == null)
        return 0;
      if (job_beat != 7 || windows_released || !previous.window_mismatch)
        return 0;
      return !window_holds(0, job.window_tag) && !window_holds(1, job.window_tag);
    endfunction

    // A source block for the buffer after the descriptor's own counts from
    // its first payload beat, because a window header can follow its last
    // beat before the buffer turns full
    function bit later_source_started();
      return source_state[1 - next_source] == FILLING || source_state[1 - next_source] == FULL;
    endfunction

    function bit window_header_waiting();
      return fill_in_item && fill_kind == KIND_WINDOW && fill_count == 0 && fill_buffer == current_window;
    endfunction

    // Both buffers are released for a pending descriptor once the header of a
    // set for the current buffer waits at the fill port, because that set was
    // sent ahead of the next job's source block. Once that block has begun,
    // the descriptor's window_tag is wrong and nothing is released.
    function bit release_due();
      if (!release_pending() || current_window < 0)
        return 0;
      if (window_state[0] != FULL || window_state[1] != FULL || later_source_started())
        return 0;
      return window_header_waiting();
    endfunction

    // The model does not see when the previous job stops needing the
    // interpolators. It takes the release as possible from the second edge
    // after beat 6, from the edge after the waiting header and not before both
    // buffers are full, and as certain once the previous job's result has been
    // offered. In between, the fill port may or may not take the first payload
    // beat, and after the later bound fill_ready gets 16 cycles to rise.
    function longint earliest_release();
      longint earliest;
      earliest = beat6_edge + 2;
      if (fill_header_edge + 1 > earliest)
        earliest = fill_header_edge + 1;
      for (int buffer = 0; buffer < 2; buffer++)
        if (window_full_edge[buffer] > earliest)
          earliest = window_full_edge[buffer];
      return earliest;
    endfunction

    function void release_windows(int slack);
      for (int buffer = 0; buffer < 2; buffer++) begin
        window_state[buffer] = EMPTY;
        window_open_edge[buffer] = cycle + 1;
        window_slack[buffer] = slack;
      end
      windows_released = 1;
      window_releases++;
    endfunction

    function void result_offered();
      if (expected.size() > 0)
        expected[0].offered = 1;
    endfunction

    function void settle();
      if (!release_due())
        return;
      if (previous.offered && cycle >= earliest_release())
        release_windows(16);
    endfunction

    // Job port. A buffer is full some cycles after its last payload beat, and
    // a hand-over can use it from the second edge after that.
    function bit window_usable(int buffer);
      return window_state[buffer] == FULL && cycle >= window_full_edge[buffer] + 2;
    endfunction

    function bit source_usable(int buffer);
      return source_state[buffer] == FULL && cycle >= source_full_edge[buffer] + 2;
    endfunction

    // Both source buffers full and neither taken
    function bit sources_waiting();
      return source_usable(0) && source_usable(1);
    endfunction

    // A window_tag that neither buffer holds makes beat 7 wait until the other
    // buffer is full, because its set may still be on its way. It waits no
    // longer once the next job's source block is in, because its set would
    // have come ahead of that block.
    function bit window_ready();
      if (current_window < 0)
        return window_usable(0) || window_usable(1);
      if (window_tag[current_window] == job.window_tag && window_usable(current_window))
        return 1;
      return window_usable(1 - current_window) && !release_pending();
    endfunction

    function bit window_present();
      return window_ready() || sources_waiting();
    endfunction

    function bit source_present();
      return source_usable(next_source);
    endfunction

    function string handover_reason();
      if (window_usable(0) && window_usable(1) && release_pending())
        return $sformatf("window set %0d waits for a release of both window buffers or for two untaken source blocks (tags %0d %0d)",
                         job.window_tag, window_tag[0], window_tag[1]);
      if (!window_present())
        return $sformatf("window set %0d is not present (current buffer %0d, buffer states %s %s, tags %0d %0d, usable from cycles %0d %0d, source buffers %s %s)",
                         job.window_tag, current_window, window_state[0].name(), window_state[1].name(), window_tag[0], window_tag[1],
                         window_full_edge[0] + 2, window_full_edge[1] + 2, source_state[0].name(), source_state[1].name());
      if (!source_present() && source_state[next_source] == FULL)
        return $sformatf("source buffer %0d (tag %0d) is usable only from cycle %0d",
                         next_source, source_tag[next_source], source_full_edge[next_source] + 2);
      if (!source_present())
        return $sformatf("source buffer %0d is %s (tag %0d), not refilled since it was last taken",
                         next_source, source_state[next_source].name(), source_tag[next_source]);
      return "";
    endfunction

    function bit handover_blocked();
      return job_beat == 7 && !(window_present() && source_present());
    endfunction

    function string check_job();
      if (handover_blocked())
        return $sformatf("job: beat 7 of tag %0d accepted while %s", job.tag, handover_reason());
      return "";
    endfunction

    function bpr_result predict(bit bank_ok, int copy, bit window_match, bit source_match, int source_buffer);
      for (int entry = 0; entry < 4; entry++) begin
        model.tx[entry] = copied_tx[copy][entry];
        model.tb[entry] = copied_tb[copy][entry];
      end
      if (bank_ok && window_match && source_match) begin
        model.window = window_data[current_window];
        model.source = source_data[source_buffer];
      end
      return model.evaluate(job.copy(), bank_ok, window_match, source_match);
    endfunction

    function void apply_job(logic [127:0] data);
      job.decode(job_beat, data);
      if (job_beat == 6)
        beat6_edge = cycle;

      // Table bank copy at beat 1
      if (job_beat == 1) begin
        copies = 1;
        copied_valid[0] = ((bank_valid >> job.bank) & 1) == 1;
        for (int entry = 0; entry < 4; entry++) begin
          copied_tx[0][entry] = table_tx[job.bank][entry];
          copied_tb[0][entry] = table_tb[job.bank][entry];
        end
        if (registers_settling) begin
          copies = 2;
          copied_valid[1] = ((settling_bank_valid >> job.bank) & 1) == 1;
          for (int entry = 0; entry < 4; entry++) begin
            copied_tx[1][entry] = settling_tx[job.bank][entry];
            copied_tb[1][entry] = settling_tb[job.bank][entry];
          end
        end
        bank_busy[job.bank]++;
      end

      // Hand-over at beat 7. A job moves to the other buffer only when that
      // buffer holds its window_tag. On any other mismatch it stays on the
      // current buffer and gets WINDOW_TAG, and nothing is released. A buffer
      // that is empty or filling holds no set, whatever tag it last held.
      // The buffer left behind is emptied at the edge after the hand-over.
      // After a core reset, a job handed over with neither window buffer full
      // is taken to leave both as they are and to get WINDOW_TAG.
      if (job_beat == 7) begin
        bpr_expected item;
        bit window_match;
        bit source_match;
        if (!window_ready())
          source_handovers++;
        if (current_window < 0) begin
          if (window_state[0] == FULL || window_state[1] == FULL) begin
            current_window = window_state[0] == FULL ? 0 : 1;
            window_swaps++;
          end
        end else if (!window_holds(current_window, job.window_tag) && window_holds(1 - current_window, job.window_tag)) begin
          window_state[current_window] = EMPTY;
          window_open_edge[current_window] = cycle + 2;
          window_slack[current_window] = 0;
          current_window = 1 - current_window;
          window_swaps++;
        end
        window_match = window_holds(current_window, job.window_tag);
        source_match = source_tag[next_source] == job.source_tag;

        item = new();
        item.tag = job.tag;
        item.bank = job.bank;
        item.source_buffer = next_source;
        item.window_buffer = current_window;
        item.window_set = current_window >= 0 && window_state[current_window] == FULL ? window_tag[current_window] : -1;
        item.matched = 0;
        item.window_mismatch = !window_match;
        item.offered = 0;
        source_state[next_source] = IN_USE;
        for (int copy = 0; copy < copies; copy++)
          item.outcome.push_back(predict(copied_valid[copy], copy, window_match, source_match, next_source));
        expected.push_back(item);
        handed_over.push_back(item);
        previous = item;
        windows_released = 0;
        next_source = 1 - next_source;
        handovers++;
        job = new();
        job_beat = 0;
        return;
      end
      job_beat++;
    endfunction

    // Result port
    function string check_result(logic [127:0] data);
      bpr_expected item;
      if (expected.size() == 0)
        return $sformatf("result: beat %0d %032x with no descriptor handed over", result_beat, data);
      item = expected[0];
      if (result_beat == 0) begin
        foreach (item.outcome[index]) begin
          if (item.outcome[index].beat[0] === data) begin
            item.matched = index;
            return "";
          end
        end
      end else if (item.outcome[item.matched].beat[1] === data)
        return "";
      begin
        string message;
        message = $sformatf("result: beat %0d of tag %0d\n  seen     %032x\n  expected %032x\n  model    %s",
                            result_beat, item.tag, data, item.outcome[item.matched].beat[result_beat],
                            item.outcome[item.matched].summary);
        if (result_beat == 0)
          message = {message, $sformatf("\n  seen     %s\n  expected %s", result_fields(data, '0),
                                        result_fields(item.outcome[0].beat[0], '0))};
        else
          message = {message, $sformatf("\n  seen     %s\n  expected %s", result_fields(item.outcome[item.matched].beat[0], data),
                                        result_fields(item.outcome[item.matched].beat[0], item.outcome[item.matched].beat[1]))};
        for (int index = 1; index < item.outcome.size(); index++)
          message = {message, $sformatf("\n  or       %032x (%s)", item.outcome[index].beat[result_beat], item.outcome[index].summary)};
        return message;
      end
    endfunction

    function void apply_result();
      bpr_expected item;
      if (result_beat == 0) begin
        result_beat = 1;
        return;
      end
      result_beat = 0;
      item = expected.pop_front();
      jobs_done++;
      if (item.outcome[item.matched].status != STATUS_OK) begin
        job_errors++;
        error_results++;
      end else
        mode_count[item.outcome[item.matched].beat[0][33:32]]++;
      status_count[item.outcome[item.matched].status]++;
      results_seen++;
      bank_busy[item.bank]--;
      source_state[item.source_buffer] = EMPTY;
      source_tag[item.source_buffer] = -1;
      source_open_edge[item.source_buffer] = cycle + 2;
    endfunction

    function bpr_result head_outcome();
      return expected[0].outcome[expected[0].matched];
    endfunction
  endclass

endpackage

// Behavioural reference of the recovery loop and slicer for the unit testbench
package loop_reference;
  import dso_pkg::*;

  localparam longint BLOCK = longint'(SAMPLES_PER_BLK) << FINE_FRAC_BITS;

  typedef struct {
    bit          valid;
    bit          value;
    short_time_t start;
    short_time_t stop;
  } ref_bit_t;

  typedef struct {
    ref_bit_t bits[MAX_BITS];
    bit       acq;
    longint   period;   // in 2^-20 sample, as the status port gives it
  } ref_out_t;

  // Case counters, so that a run can show which parts of the rules it reached
  typedef struct {
    int unsigned bits;
    int unsigned three_bits;
    int unsigned acquisitions;
    int unsigned own_pending;
    int unsigned end_low;
    int unsigned end_high;
    int unsigned long_run;
    int unsigned centre_clamp;
    int unsigned period_clamp;
    int unsigned period_reload;
    int unsigned period_kept;
    int unsigned far_end;
    int unsigned far_pending;
    int unsigned older_pending;
  } ref_counts_t;

  class loop_model;
    // Settings in force
    longint nominal = longint'(RESET_PERIOD) >> FINE_DROP;
    longint written = longint'(RESET_PERIOD);
    int     kp      = int'(RESET_KP);
    int     ki      = int'(RESET_KI);
    bit     invert  = 1'b0;

    // Loop state, times absolute in fine time (2^-FINE_FRAC_BITS sample)
    bit     acq;
    longint centre;
    longint period = longint'(RESET_PERIOD) >> FINE_DROP;
    bit     line;
    longint error_hist[3];
    bit     pending_valid;
    longint pending_time;
    longint end_prev;
    int     run_prev;
    bit     first_bit;

    // Largest magnitudes seen, for the width check
    longint max_centre;
    longint max_error;
    ref_counts_t counts;

    function void start_run();
      acq           = 1'b0;
      period        = nominal;
      error_hist    = '{0, 0, 0};
      pending_valid = 1'b0;
      first_bit     = 1'b0;
      run_prev      = 0;
      end_prev      = 0;
    endfunction

    static function short_time_t to_short(longint fine);
      return short_time_t'(fine >>> FINE_SHIFT);
    endfunction

    // One block; block is the full block number, edges are packed from slot 0
    function ref_out_t step(longint block, blk_tag_t tag, edge_rec_t edges[MAX_EDGES],
                            chan_settings_t settings);
      ref_out_t result;
      bit       reload = 1'b0;
      longint   base = block * BLOCK;
      longint   time_of[MAX_EDGES];
      int       slot_of[MAX_EDGES];
      int       n = 0;
      longint   error_sum = 0;

      foreach (result.bits[j]) result.bits[j] = '{default: 0};

      // The loop takes the PERIOD register without its bits below fine time
      if (tag.apply) begin
        if ((longint'(settings.period) >> FINE_DROP) != nominal) reload = 1'b1;
        else if (longint'(settings.period) != written && tag.valid && !tag.first && period != nominal)
          counts.period_kept++;
        written = longint'(settings.period);
        nominal = longint'(settings.period) >> FINE_DROP;
        kp      = int'(settings.kp);
        ki      = int'(settings.ki);
        invert  = settings.invert;
      end

      if (!tag.valid) begin
        start_run();
        result.acq    = 1'b0;
        result.period = period << FINE_DROP;
        return result;
      end
      if (tag.first) start_run();
      if (reload) begin
        period = nominal;
        counts.period_reload++;
      end
      result.period = period << FINE_DROP;

      for (int i = 0; i < MAX_EDGES; i++)
        if (edges[i].valid) begin
          time_of[n] = (longint'(edges[i].pos) * 256 - longint'(edges[i].corr)) << FINE_SHIFT;
          n++;
        end

      if (!acq) begin
        // Acquisition
        if (n > 0) begin
          longint candidate;
          for (int j = 0; j < 4; j++) begin
            candidate = time_of[0] + (period >>> 1) + j * period - BLOCK;
            if (candidate >= 0) break;
          end
          acq           = 1'b1;
          centre        = candidate;
          pending_valid = 1'b1;
          pending_time  = base + time_of[n-1];
          line          = edge_rising_of(edges, n - 1);
          first_bit     = 1'b1;
          counts.acquisitions++;
        end
      end else begin
        int     count = 0;
        longint delayed = error_hist[2];
        longint next_centre;
        longint next_period;
        longint low, high;

        // Centres in the block
        for (int j = 0; j < 3; j++)
          if (centre + j * period < BLOCK) count = j + 1;
          else break;
        if (count == 3) counts.three_bits++;

        // Phase detector
        for (int i = 0; i < n; i++) begin
          slot_of[i] = 0;
          for (int j = 0; j < count; j++)
            if (centre + j * period <= time_of[i]) slot_of[i]++;
          error_sum += time_of[i] - (centre + slot_of[i] * period - (period >>> 1));
        end

        // Bits
        for (int j = 0; j < count; j++) begin
          longint centre_abs = base + centre + j * period;
          bit     has_own = 1'b0;
          longint own;
          bit     level = line;
          longint bit_end;
          int     run;

          for (int i = 0; i < n; i++)
            if (slot_of[i] == j) begin
              has_own = 1'b1;
              own     = base + time_of[i];
            end
          if (!has_own && j == 0 && pending_valid) begin
            has_own = 1'b1;
            own     = pending_time;
            counts.own_pending++;
            if (pending_time - base < -(longint'(1) << (FINE_FRAC_BITS + 10))) counts.far_pending++;
            // Beyond T + 2^11 samples a pending edge without its stop would have wrapped to look recent
            if (centre_abs - pending_time > period + (longint'(1) << (FINE_FRAC_BITS + 11))) counts.older_pending++;
          end
          for (int i = 0; i < n; i++)
            if (slot_of[i] <= j) level = edge_rising_of(edges, i);

          if (has_own) begin
            run     = 1;
            bit_end = own + period;
          end else if (run_prev + 1 <= 5) begin
            run     = run_prev + 1;
            bit_end = end_prev + period;
            if (end_prev - base < -BLOCK - (longint'(1) << (FINE_FRAC_BITS + 10))) counts.far_end++;
          end else begin
            run     = 6;
            bit_end = centre_abs + (period >>> 1);
            counts.long_run++;
          end
          if (bit_end < centre_abs) counts.end_low++;
          if (bit_end > centre_abs + period) counts.end_high++;
          if (bit_end < centre_abs) bit_end = centre_abs;
          if (bit_end > centre_abs + period) bit_end = centre_abs + period;

          result.bits[j].valid = 1'b1;
          result.bits[j].value = level ^ invert;
          result.bits[j].start = to_short(first_bit ? centre_abs - (period >>> 1) : end_prev);
          result.bits[j].stop  = to_short(bit_end);
          counts.bits++;

          end_prev  = bit_end;
          run_prev  = run;
          first_bit = 1'b0;
        end

        // Pending edge and line state
        if (n > 0 && slot_of[n-1] == count) begin
          pending_valid = 1'b1;
          pending_time  = base + time_of[n-1];
        end else if (count > 0) begin
          pending_valid = 1'b0;
        end
        if (n > 0) line = edge_rising_of(edges, n - 1);

        // Update
        next_centre = centre + count * period - BLOCK + (delayed >>> kp);
        if (next_centre < 0) begin
          next_centre = 0;
          counts.centre_clamp++;
        end
        low  = nominal - (nominal >> 6);
        high = nominal + (nominal >> 6);
        next_period = period + (delayed >>> ki);
        if (next_period < low || next_period > high) counts.period_clamp++;
        if (next_period < low)  next_period = low;
        if (next_period > high) next_period = high;
        centre = next_centre;
        period = next_period;
        if (centre > max_centre) max_centre = centre;
      end

      if (error_sum > max_error)  max_error = error_sum;
      if (-error_sum > max_error) max_error = -error_sum;
      error_hist[2] = error_hist[1];
      error_hist[1] = error_hist[0];
      error_hist[0] = error_sum;

      result.acq = acq;
      return result;
    endfunction

    static function bit edge_rising_of(edge_rec_t edges[MAX_EDGES], int index);
      int seen = 0;
      for (int i = 0; i < MAX_EDGES; i++)
        if (edges[i].valid) begin
          if (seen == index) return edges[i].rising;
          seen++;
        end
      return 1'b0;
    endfunction
  endclass

endpackage

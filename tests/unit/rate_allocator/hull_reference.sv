// Behavioural hull, histogram and threshold reference for the rate_allocator unit tests.
package hull_reference;

  localparam int LOG_TABLE [16] = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15};

  function automatic int lg(longint x);
    int msb;
    int fraction;
    msb = 0;
    for (int i = 0; i < 40; i++)
      if (((x >> i) & 1) != 0)
        msb = i;
    if (msb >= 4)
      fraction = int'((x >> (msb - 4)) & 15);
    else
      fraction = int'((x << (4 - msb)) & 15);
    return 16 * msb + LOG_TABLE[fraction];
  endfunction

  class hull_model;
    int     hull_points;
    int     count;
    int     slope [32];
    int     passes [32];
    longint length [32];
    longint distortion [32];

    function new(int points);
      hull_points = points;
      count = 0;
    endfunction

    function void clear();
      count = 0;
    endfunction

    function longint top_length();
      return (count == 0) ? 0 : length[count-1];
    endfunction

    function longint top_distortion();
      return (count == 0) ? 0 : distortion[count-1];
    endfunction

    function int slope_of(longint record_length, longint record_distortion);
      longint delta_length;
      longint delta_distortion;
      int     value;
      delta_length     = record_length - top_length();
      delta_distortion = record_distortion - top_distortion();
      if (delta_length == 0)
        return 511;
      value = lg(delta_distortion) - lg(delta_length) + 128;
      if (value < 0)
        value = 0;
      if (value > 511)
        value = 511;
      return value;
    endfunction

    // Steps 1 to 5 of the hull rule
    function void add(int pass, longint record_length, longint record_distortion);
      int value;
      if (record_distortion - top_distortion() <= 0)
        return;
      value = slope_of(record_length, record_distortion);
      while (count > 0 && value >= slope[count-1]) begin
        count--;
        value = slope_of(record_length, record_distortion);
      end
      if (count == hull_points) begin
        count--;
        value = slope_of(record_length, record_distortion);
        while (count > 0 && value >= slope[count-1]) begin
          count--;
          value = slope_of(record_length, record_distortion);
        end
      end
      slope[count]      = value;
      passes[count]     = pass + 1;
      length[count]     = record_length;
      distortion[count] = record_distortion;
      count++;
    endfunction

    function logic [31:0] word(int index, int zero_planes);
      if (index >= count)
        return 32'd0;
      return {9'(slope[index]), 6'(passes[index]), 5'(zero_planes), 12'(length[index])};
    endfunction

    function int weight(int index);
      return int'(length[index] - ((index == 0) ? 0 : length[index-1])) + 11;
    endfunction
  endclass

  // T_l exactly as the interface note states it, from a finished histogram.
  function automatic void thresholds(input longint histogram [512], input longint budgets [8],
                                     input int layers, input longint packets,
                                     output int result [8]);
    longint effective;
    longint sum;
    int     raw;
    for (int l = 0; l < 8; l++) begin
      effective = budgets[l] - 12 * packets * (l + 1);
      if (effective < 0) begin
        raw = 512;
      end else begin
        raw = 512;
        sum = 0;
        for (int b = 511; b >= 0; b--) begin
          sum += histogram[b];
          if (sum <= effective)
            raw = b;
          else
            break;
        end
      end
      result[l] = (l == 0) ? raw : ((raw < result[l-1]) ? raw : result[l-1]);
    end
    for (int l = 0; l < 8; l++)
      if (l >= layers)
        result[l] = 512;
  endfunction

endpackage

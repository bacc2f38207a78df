// Carry-save reduction of nonnegative rows by levels of full adders.
module cmp_reencode_compress #(
  parameter int ROWS    = 7,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  // LEVEL SIZES
  function automatic int rows_at(input int depth);
    int count;
    count = ROWS;
    for (int l = 0; l < depth; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset_of(input int depth);
    int total;
    total = 0;
    for (int l = 0; l < depth; l++) begin
      total = total + rows_at(l);
    end
    return total;
  endfunction

  localparam int LEVELS = level_count();
  localparam int TOTAL  = offset_of(LEVELS + 1);

  logic [TOTAL-1:0][WIDTH-1:0] heap;

  assign heap[ROWS-1:0] = rows;

  // FULL ADDER LEVELS
  // The top carry bit is dropped. The rows are nonnegative and their sum fits WIDTH,
  // so that bit is always zero.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int FROM   = offset_of(l);
    localparam int TO     = offset_of(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = heap[FROM + 3 * g];
      assign b = heap[FROM + 3 * g + 1];
      assign c = heap[FROM + 3 * g + 2];
      assign heap[TO + 2 * g]     = a ^ b ^ c;
      assign heap[TO + 2 * g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                     | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar i = 3 * GROUPS; i < COUNT; i++) begin : g_pass
      assign heap[TO + 2 * GROUPS + i - 3 * GROUPS] = heap[FROM + i];
    end
  end

  assign sums = heap[TOTAL-1:TOTAL-OUTPUTS];

endmodule

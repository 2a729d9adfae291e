// ============================================================================
// pyxis_tile.sv  Polyphase interpolator tile with Gardner partial sum
// ============================================================================

module pyxis_tile #(
  parameter int TAPS = 5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  win_valid,
  input  logic [8*(TAPS+7)-1:0] win_samples,
  input  logic [5:0]            win_phase,
  input  logic                  win_preamble,
  output logic                  res_valid,
  output logic [63:0]           res_samples,
  output logic                  ted_valid,
  output logic [18:0]           ted_error,
  input  logic                  scan_en,
  input  logic                  scan_in,
  output logic                  scan_out
);

  `include "pyxis_coefficients.svh"

  localparam int OUTPUTS         = 8;
  localparam int PHASES          = 64;
  localparam int DIGITS          = 5;
  localparam int WIDTH           = 16 + $clog2(TAPS + 1);
  localparam int CARRY_SAVE_ROWS = 2;

  // ==========================================================================
  // Coefficient encoding
  // ==========================================================================

  // Radix-4 Booth digit of a 9-bit coefficient, -2 to 2
  function automatic int booth_digit(input int phase, input int tap, input int digit);
    logic [8:0]  coefficient;
    logic [10:0] bits;
    int          high;
    int          middle;
    int          low;
    coefficient = pyxis_coefficient(TAPS, phase, tap);
    bits   = {coefficient[8], coefficient, 1'b0};
    high   = int'(bits[2*digit+2]);
    middle = int'(bits[2*digit+1]);
    low    = int'(bits[2*digit]);
    return middle + low - 2 * high;
  endfunction

  // Digits that are zero in every phase get no partial-product row
  function automatic logic [TAPS*DIGITS-1:0] active_digits();
    logic [TAPS*DIGITS-1:0] active;
    active = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        for (int digit = 0; digit < DIGITS; digit++) begin
          if (booth_digit(phase, tap, digit) != 0) begin
            active[tap*DIGITS+digit] = 1'b1;
          end
        end
      end
    end
    return active;
  endfunction

  localparam logic [TAPS*DIGITS-1:0] ACTIVE = active_digits();

  function automatic int row_count();
    int rows;
    rows = 0;
    for (int index = 0; index < TAPS * DIGITS; index++) begin
      rows += int'(ACTIVE[index]);
    end
    return rows;
  endfunction

  localparam int ROWS = row_count();

  // Selects {negative, two, one} of every row, digit by digit
  function automatic logic [PHASES*ROWS*3-1:0] select_image();
    logic [PHASES*ROWS*3-1:0] image;
    int                       row;
    int                       value;
    image = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      row = 0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (ACTIVE[tap*DIGITS+digit]) begin
            value = booth_digit(phase, tap, digit);
            image[3*(phase*ROWS+row) +: 3] = {value < 0, value == 2 || value == -2, value == 1 || value == -1};
            row++;
          end
        end
      end
    end
    return image;
  endfunction

  localparam logic [PHASES*ROWS*3-1:0] SELECT_ROM = select_image();

  // Rounding term, sign weights taken out of the rows, and the +1 of every
  // negative digit
  function automatic logic [PHASES*WIDTH-1:0] constant_image();
    logic [PHASES*WIDTH-1:0] image;
    logic [WIDTH-1:0]        total;
    for (int phase = 0; phase < PHASES; phase++) begin
      total = WIDTH'(64);
      for (int digit = 0; digit < DIGITS; digit++) begin
        for (int tap = 0; tap < TAPS; tap++) begin
          if (ACTIVE[tap*DIGITS+digit]) begin
            total = total - WIDTH'(1 << (8 + 2 * digit));
            if (booth_digit(phase, tap, digit) < 0) begin
              total = total + WIDTH'(1 << (2 * digit));
            end
          end
        end
      end
      image[phase*WIDTH +: WIDTH] = total;
    end
    return image;
  endfunction

  localparam logic [PHASES*WIDTH-1:0] CONSTANT_IMAGE = constant_image();

  function automatic logic [WIDTH-1:0] common_ones();
    logic [WIDTH-1:0] ones;
    ones = '1;
    for (int phase = 0; phase < PHASES; phase++) begin
      ones &= CONSTANT_IMAGE[phase*WIDTH +: WIDTH];
    end
    return ones;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ONES = common_ones();

  // ==========================================================================
  // Reset and valid flags
  // ==========================================================================

  logic reset_q;
  logic window_valid;
  logic product_valid;
  logic window_preamble;
  logic product_preamble;
  logic result_preamble;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      window_valid  <= 1'b0;
      product_valid <= 1'b0;
      res_valid     <= 1'b0;
      ted_valid     <= 1'b0;
    end else begin
      window_valid  <= win_valid;
      product_valid <= window_valid;
      res_valid     <= product_valid;
      ted_valid     <= res_valid & result_preamble;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Every enable includes the reset, so that gated flops clear during reset.
  logic window_clk;
  logic product_clk;
  logic result_clk;
  logic difference_clk;
  logic error_clk;

  clock_gate window_gate (
    .clk         (clk),
    .enable      (win_valid | !reset_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  clock_gate product_gate (
    .clk         (clk),
    .enable      (window_valid | !reset_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate result_gate (
    .clk         (clk),
    .enable      (product_valid | !reset_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate difference_gate (
    .clk         (clk),
    .enable      ((product_valid & product_preamble) | !reset_q),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  clock_gate error_gate (
    .clk         (clk),
    .enable      ((res_valid & result_preamble) | !reset_q),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  // ==========================================================================
  // Edge 2: window and coefficient registers
  // ==========================================================================

  logic [TAPS+6:0][7:0]     window;
  logic [ROWS-1:0][2:0]     selects_next;
  logic [ROWS-1:0][2:0]     selects;
  logic [WIDTH-1:0]         constant_next;
  logic [WIDTH-1:0]         constant_stored;
  logic [WIDTH-1:0]         constant_row;

  // Coefficient ROM
  // Constant-row bits that are 1 in every phase are stored inverted, so that
  // their flops load 0 only and are removed by synthesis.
  always_comb begin
    selects_next  = '0;
    constant_next = '0;
    for (int phase = 0; phase < PHASES; phase++) begin
      if (win_phase == 6'(phase)) begin
        selects_next  = SELECT_ROM[phase*ROWS*3 +: ROWS*3];
        constant_next = CONSTANT_IMAGE[phase*WIDTH +: WIDTH] ^ CONSTANT_ONES;
      end
    end
  end

  always_ff @(posedge window_clk) begin
    if (!reset_q) begin
      window          <= '0;
      selects         <= '0;
      constant_stored <= '0;
      window_preamble <= 1'b0;
    end else begin
      window          <= win_samples;
      selects         <= selects_next;
      constant_stored <= constant_next;
      window_preamble <= win_preamble;
    end
  end

  assign constant_row = constant_stored ^ CONSTANT_ONES;

  // ==========================================================================
  // Edge 3: product registers
  // ==========================================================================

  logic [OUTPUTS-1:0][CARRY_SAVE_ROWS-1:0][WIDTH-1:0] product_next;
  logic [OUTPUTS-1:0][CARRY_SAVE_ROWS-1:0][WIDTH-1:0] product;

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_product
    pyxis_tile_product #(
      .TAPS     (TAPS),
      .DIGITS   (DIGITS),
      .WIDTH    (WIDTH),
      .ROWS     (ROWS),
      .ROWS_OUT (CARRY_SAVE_ROWS),
      .ACTIVE   (ACTIVE)
    ) lane (
      .samples      (window[output_index +: TAPS]),
      .selects      (selects),
      .constant_row (constant_row),
      .rows_out     (product_next[output_index])
    );
  end

  always_ff @(posedge product_clk) begin
    if (!reset_q) begin
      product          <= '0;
      product_preamble <= 1'b0;
    end else begin
      product          <= product_next;
      product_preamble <= window_preamble;
    end
  end

  // ==========================================================================
  // Edge 4: result and Gardner difference registers
  // ==========================================================================

  logic [OUTPUTS-1:0][7:0] result_next;
  logic [2:0][8:0]         difference_next;
  logic [2:0][8:0]         difference;
  logic [2:0][3:0][2:0]    middle_selects_next;
  logic [2:0][3:0][2:0]    middle_selects;

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_result
    pyxis_tile_result #(
      .WIDTH   (WIDTH),
      .ROWS_IN (CARRY_SAVE_ROWS)
    ) lane (
      .rows_in (product[output_index]),
      .sample  (result_next[output_index])
    );
  end

  // Gardner operands
  // Term j (2, 4, 6) multiplies y[j] - y[j-2] by y[j-1]. The radix-4 Booth
  // selects {negative, two, one} of y[j-1] are registered here to shorten
  // the edge-5 path.
  for (genvar term = 0; term < 3; term++) begin : g_gardner
    logic [8:0] recode;

    assign recode = {result_next[2*term+1], 1'b0};

    for (genvar digit = 0; digit < 4; digit++) begin : g_recode
      logic [2:0] triplet;

      assign triplet = recode[2*digit +: 3];
      assign middle_selects_next[term][digit] = {triplet[2],
                                                 (triplet == 3'b100) || (triplet == 3'b011),
                                                 triplet[1] ^ triplet[0]};
    end

    pyxis_tile_adder #(
      .WIDTH (9)
    ) subtract (
      .a        ({result_next[2*term+2][7], result_next[2*term+2]}),
      .b        (~{result_next[2*term][7], result_next[2*term]}),
      .carry_in (1'b1),
      .sum      (difference_next[term])
    );
  end

  always_ff @(posedge result_clk) begin
    if (!reset_q) begin
      res_samples     <= '0;
      result_preamble <= 1'b0;
    end else begin
      res_samples     <= result_next;
      result_preamble <= product_preamble;
    end
  end

  always_ff @(posedge difference_clk) begin
    if (!reset_q) begin
      difference     <= '0;
      middle_selects <= '0;
    end else begin
      difference     <= difference_next;
      middle_selects <= middle_selects_next;
    end
  end

  // ==========================================================================
  // Edge 5: Gardner partial sum
  // ==========================================================================

  logic [18:0] error_next;

  pyxis_tile_gardner gardner (
    .selects    (middle_selects),
    .difference (difference),
    .error      (error_next)
  );

  always_ff @(posedge error_clk) begin
    if (!reset_q) begin
      ted_error <= '0;
    end else begin
      ted_error <= error_next;
    end
  end

  // Scan insertion drives the chain output
  assign scan_out = 1'b0;

endmodule

// Pipelined divider

module jsu_divider #(
  parameter int NUM_BITS    = 30,
  parameter int DEN_BITS    = 22,
  parameter int QUO_BITS    = 8,
  parameter int FIRST_STEPS = 4,
  parameter int STEPS       = 4,
  parameter int TAG_BITS    = 1
) (
  input  logic                clk,
  input  logic [NUM_BITS-1:0] num,
  input  logic [DEN_BITS-1:0] den,
  input  logic                zero,
  input  logic [TAG_BITS-1:0] tag_in,
  output logic [QUO_BITS-1:0] quotient,
  output logic [TAG_BITS-1:0] tag_out
);

  // Restoring division, FIRST_STEPS quotient bits in the first stage and STEPS
  // in each later one. The caller guarantees num < den << QUO_BITS, so each
  // remainder is narrower than the last and only a DEN_BITS + 1 window of it
  // is compared. zero forces a quotient of 0, which also covers den = 0.
  localparam int STAGES = 1 + (QUO_BITS - FIRST_STEPS + STEPS - 1) / STEPS;
  localparam int WIDE = DEN_BITS + QUO_BITS;

  function automatic int stage_top(input int stage);
    return stage == 0 ? QUO_BITS - 1 : QUO_BITS - 1 - FIRST_STEPS - (stage - 1) * STEPS;
  endfunction

  function automatic int stage_low(input int stage);
    int top;
    int count;
    top = stage_top(stage);
    count = stage == 0 ? FIRST_STEPS : STEPS;
    return top - count + 1 < 0 ? 0 : top - count + 1;
  endfunction

  // links between stages, each holding one stage's registers
  logic [WIDE-1:0]     rem_link  [STAGES];
  logic [DEN_BITS-1:0] den_link  [STAGES];
  logic [QUO_BITS-1:0] quo_link  [STAGES];
  logic                zero_link [STAGES];
  logic [TAG_BITS-1:0] tag_link  [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int TOP = stage_top(s);
    localparam int LOW = stage_low(s);
    localparam int REM_BITS = DEN_BITS + LOW;
    localparam int QUO_KEPT = QUO_BITS - LOW;

    logic [WIDE-1:0]     rem_in;
    logic [DEN_BITS-1:0] den_in;
    logic [QUO_BITS-1:0] quo_in;
    logic                zero_in;
    logic [TAG_BITS-1:0] tag_s;
    logic [WIDE-1:0]     rem_next;
    logic [QUO_BITS-1:0] quo_next;

    if (s == 0) begin : g_first
      assign rem_in = WIDE'(num);
      assign den_in = den;
      assign quo_in = '0;
      assign zero_in = zero;
      assign tag_s = tag_in;
    end else begin : g_later
      assign rem_in = rem_link[s-1];
      assign den_in = den_link[s-1];
      assign quo_in = quo_link[s-1];
      assign zero_in = zero_link[s-1];
      assign tag_s = tag_link[s-1];
    end

    // compare and subtract, one quotient bit at a time
    always_comb begin
      rem_next = rem_in;
      quo_next = quo_in;
      for (int bit_index = TOP; bit_index >= LOW; bit_index--) begin
        logic [DEN_BITS:0]   window;
        logic [DEN_BITS+1:0] diff;
        logic [WIDE-1:0]     low_mask;
        window = (DEN_BITS+1)'(rem_next >> bit_index);
        diff = {1'b0, window} - {2'b0, den_in};
        low_mask = (WIDE'(1) << bit_index) - WIDE'(1);
        quo_next[bit_index] = !diff[DEN_BITS+1];
        if (quo_next[bit_index])
          rem_next = (rem_next & low_mask) | (WIDE'(diff[DEN_BITS-1:0]) << bit_index);
        else
          rem_next = (rem_next & low_mask) | (WIDE'(window[DEN_BITS-1:0]) << bit_index);
      end
    end

    if (s < STAGES - 1) begin : g_pass
      logic [REM_BITS-1:0] rem_q;
      logic [DEN_BITS-1:0] den_q;
      logic [QUO_KEPT-1:0] quo_q;
      logic                zero_q;
      logic [TAG_BITS-1:0] tag_q;

      always_ff @(posedge clk) begin
        rem_q <= rem_next[REM_BITS-1:0];
        den_q <= den_in;
        quo_q <= quo_next[QUO_BITS-1:LOW];
        zero_q <= zero_in;
        tag_q <= tag_s;
      end

      assign rem_link[s] = WIDE'(rem_q);
      assign den_link[s] = den_q;
      assign quo_link[s] = {quo_q, LOW'(0)};
      assign zero_link[s] = zero_q;
      assign tag_link[s] = tag_q;
    end else begin : g_last
      always_ff @(posedge clk) begin
        quotient <= zero_in ? '0 : quo_next;
        tag_out <= tag_s;
      end

      assign rem_link[s] = '0;
      assign den_link[s] = '0;
      assign quo_link[s] = '0;
      assign zero_link[s] = 1'b0;
      assign tag_link[s] = '0;
    end
  end

endmodule

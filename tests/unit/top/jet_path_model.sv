// Jet path model for the top's unit test

module jsu_jet_path #(
  parameter int N_JETS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rec_valid,
  input  logic [159:0]        rec_data,
  input  logic [2:0]          rec_link,
  input  logic [N_JETS-1:0]   axis_valid,
  input  logic [3*N_JETS-1:0] axis_eta,
  input  logic [3*N_JETS-1:0] axis_phi,
  input  logic [11:0]         radius_sq,
  input  logic                event_close,
  input  logic                event_truncated,
  input  logic                event_incomplete,
  output logic [63:0]         jet_data,
  output logic                jet_valid,
  output logic                jet_last,
  input  logic                jet_ready,
  output logic                unassociated_pulse,
  output logic                events_lost_pulse
);

  typedef struct {
    int     records;
    int     per_link [8];
    bit     truncated;
    bit     incomplete;
    longint first_record;
    longint close_cycle;
    logic [N_JETS-1:0]   axis_valid;
    logic [3*N_JETS-1:0] axis_eta;
    logic [3*N_JETS-1:0] axis_phi;
    logic [11:0]         radius_sq;
  } summary_t;

  summary_t             closed [$];
  summary_t             current;
  int                   errors;
  longint               cycle;
  longint               last_close;
  bit                   in_event;
  logic [3*N_JETS+N_JETS+3*N_JETS+11:0] held;
  logic [3*N_JETS+N_JETS+3*N_JETS+11:0] previous;
  int                   out_left;
  int                   out_index;
  int                   out_records;

  assign held = {axis_valid, axis_eta, axis_phi, radius_sq};

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("jet path model, cycle %0d: %s", cycle, message);
  endtask

  function automatic void clear_current();
    current.records = 0;
    foreach (current.per_link[k])
      current.per_link[k] = 0;
    current.first_record = -1;
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    last_close = -1000;
    clear_current();
  end

  always @(posedge clk) begin
    cycle++;
    unassociated_pulse <= 1'b0;
    events_lost_pulse <= 1'b0;
    if (!rst_n) begin
      in_event = 0;
      out_left = 0;
      jet_valid <= 1'b0;
      jet_last <= 1'b0;
      jet_data <= '0;
      clear_current();
      last_close = -1000;
    end else begin
      // records and the contract around them
      if (rec_valid) begin
        if (!in_event) begin
          if (cycle - last_close < 32)
            fail($sformatf("first record %0d cycles after the last close", cycle - last_close));
          if (held !== previous)
            fail("axes changed in the cycle before the first record");
          in_event = 1;
          current.first_record = cycle;
        end
        current.records++;
        current.per_link[rec_link]++;
        if (rec_data[17:15] !== rec_link)
          fail($sformatf("record of sector %0d came on link %0d", rec_data[17:15], rec_link));
        unassociated_pulse <= rec_data[100];
      end
      if (in_event && held !== previous)
        fail("axes or radius changed during collection");
      if (event_close) begin
        if (rec_valid)
          fail("event_close with a record");
        if (in_event && held !== previous)
          fail("axes changed at event_close");
        current.truncated = event_truncated;
        current.incomplete = event_incomplete;
        current.close_cycle = cycle;
        current.axis_valid = axis_valid;
        current.axis_eta = axis_eta;
        current.axis_phi = axis_phi;
        current.radius_sq = radius_sq;
        closed.push_back(current);
        out_records = current.records;
        clear_current();
        in_event = 0;
        last_close = cycle;
        if (out_left > 0)
          events_lost_pulse <= 1'b1;
        else begin
          out_left = N_JETS;
          out_index = 0;
        end
      end

      // N_JETS records, the energy field holding the record count
      if (jet_valid && jet_ready)
        out_left--;
      if (out_left > 0 && !(jet_valid && !jet_ready)) begin
        jet_valid <= 1'b1;
        jet_data <= {3'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 4'(N_JETS - out_left), 30'd0, 22'(out_records)};
        jet_last <= out_left == 1;
      end else if (out_left == 0) begin
        jet_valid <= 1'b0;
        jet_last <= 1'b0;
      end
    end
    previous = held;
  end

endmodule

// Jet output buffer

module jsu_jet_out #(
  parameter int N_JETS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // events from the finalize
  input  logic        event_start,
  input  logic        event_skip,
  input  logic        flag_truncated,
  input  logic        flag_incomplete,
  input  logic        flag_unassociated,
  output logic        keep,

  // record fields, written as they are computed
  input  logic        head_write,
  input  logic [3:0]  head_jet,
  input  logic [21:0] head_energy,
  input  logic        head_axis_valid,
  input  logic [2:0]  head_axis_eta,
  input  logic [2:0]  head_axis_phi,
  input  logic        fraction_write,
  input  logic        fraction_lead,
  input  logic [3:0]  fraction_jet,
  input  logic [7:0]  fraction_value,
  input  logic        flow_write,
  input  logic [3:0]  flow_jet,
  input  logic [7:0]  flow_value,

  // jet link
  output logic [63:0] jet_data,
  output logic        jet_valid,
  output logic        jet_last,
  input  logic        jet_ready,
  output logic        events_lost_pulse
);

  // one event's records
  logic [21:0] energy     [N_JETS];
  logic        axis_valid [N_JETS];
  logic [2:0]  axis_eta   [N_JETS];
  logic [2:0]  axis_phi   [N_JETS];
  logic [7:0]  em         [N_JETS];
  logic [7:0]  lead       [N_JETS];
  logic [7:0]  flow       [N_JETS];

  always_ff @(posedge clk) begin
    for (int j = 0; j < N_JETS; j++) begin
      if (head_write && head_jet == 4'(j)) begin
        energy[j] <= head_energy;
        axis_valid[j] <= head_axis_valid;
        axis_eta[j] <= head_axis_eta;
        axis_phi[j] <= head_axis_phi;
      end
      if (fraction_write && !fraction_lead && fraction_jet == 4'(j))
        em[j] <= fraction_value;
      if (fraction_write && fraction_lead && fraction_jet == 4'(j))
        lead[j] <= fraction_value;
      if (flow_write && flow_jet == 4'(j))
        flow[j] <= flow_value;
    end
  end

  // admission
  // An event is kept if the previous one has left, or leaves at this edge.
  // Otherwise it is dropped whole and the next event sent carries lost.
  logic       sending;
  logic       admit;
  logic       last_taken;
  logic       lost;
  logic [3:0] flags;
  logic [3:0] next_jet;
  logic [3:0] complete;
  logic       load;

  assign last_taken = jet_valid && jet_ready && jet_last;
  assign admit = event_start && (!sending || last_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      keep <= 1'b0;
      lost <= 1'b0;
      events_lost_pulse <= 1'b0;
    end else begin
      if (admit)
        sending <= 1'b1;
      else if (last_taken)
        sending <= 1'b0;
      if (event_start)
        keep <= admit;
      if (admit)
        lost <= 1'b0;
      else if (event_start || event_skip)
        lost <= 1'b1;
      events_lost_pulse <= (event_start && !admit) || event_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (admit)
      flags <= {flag_unassociated, lost, flag_incomplete, flag_truncated};
  end

  // A record is complete once its planar flow is written, which happens in
  // index order.
  always_ff @(posedge clk) begin
    if (admit) begin
      next_jet <= '0;
      complete <= '0;
    end else begin
      if (load)
        next_jet <= next_jet + 4'd1;
      if (flow_write)
        complete <= flow_jet + 4'd1;
    end
  end

  // link register
  logic [56:0] record;

  assign load = sending && next_jet < complete && (!jet_valid || jet_ready);

  always_ff @(posedge clk) begin
    if (!rst_n)
      jet_valid <= 1'b0;
    else if (load)
      jet_valid <= 1'b1;
    else if (jet_ready)
      jet_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load)
      record <= {axis_valid[next_jet], next_jet, axis_eta[next_jet], axis_phi[next_jet],
                 flow[next_jet], lead[next_jet], em[next_jet], energy[next_jet]};
  end

  // Reset the last flag, so that no control output is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      jet_last <= 1'b0;
    else if (load)
      jet_last <= next_jet == 4'(N_JETS - 1);
  end

  assign jet_data = {3'b000, flags, record};

endmodule

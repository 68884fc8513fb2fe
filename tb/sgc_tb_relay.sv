// Frame-store traffic and relay check
`timescale 1ns/1ps

module sgc_tb_relay #(
  parameter int SYNC_STAGES = 2
) (
  input  logic         fs_clk,
  input  logic         fs_rst_n,
  input  logic [1:0]   mode,
  input  logic         armed,
  input  logic         done,
  output logic         fs_in_valid,
  output logic [143:0] fs_in_data,
  input  logic         fs_out_valid,
  input  logic [143:0] fs_out_data
);

  localparam logic [1:0] QUIET = 2'd0;
  localparam logic [1:0] STEADY = 2'd1;
  localparam logic [1:0] STRESS = 2'd2;

  int errors = 0;
  longint words_in = 0;
  longint words_out = 0;
  longint dropped_in_reset = 0;
  longint cycle = 0;

  // Sample fs_rst_n as the relay's synchronizer does
  // The port reaches only its first stage, so the relay's reset falls as well as rises just after an edge.
  logic [SYNC_STAGES-1:0] reset_stages = '0;
  always @(posedge fs_clk)
    reset_stages <= {reset_stages[SYNC_STAGES-2:0], fs_rst_n};

  // Take a word at an edge where the relay's reset, the last stage, is high on both sides of it
  wire live = reset_stages[SYNC_STAGES-1] && reset_stages[SYNC_STAGES-2];

  // Count the rising edges that have sampled fs_rst_n low since it fell
  int edges_in_reset = 0;
  always @(posedge fs_clk)
    if (fs_rst_n)
      edges_in_reset <= 0;
    else if (edges_in_reset < 1000)
      edges_in_reset <= edges_in_reset + 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("%t ERROR relay: %s", $realtime, text);
  endtask

  function automatic logic [143:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  // Drive the bus input at the falling edge
  int burst = 0;
  bit was_live = 0;
  initial begin
    fs_in_valid = 0;
    fs_in_data = '0;
  end

  always @(negedge fs_clk) begin
    if (mode == QUIET) begin
      fs_in_valid = 0;
    end else if (live && !was_live) begin
      // offer a word in the first cycle after the reset ends
      fs_in_valid = 1;
      fs_in_data = random_word();
    end else if (mode == STEADY) begin
      fs_in_valid = ($urandom_range(2) == 0);
      if (fs_in_valid)
        fs_in_data = random_word();
    end else begin
      if (burst > 0) begin
        burst--;
        fs_in_valid = 1;
      end else if ($urandom_range(3) == 0) begin
        burst = $urandom_range(12);
        fs_in_valid = 1;
      end else begin
        fs_in_valid = ($urandom_range(5) == 0);
      end
      if (fs_in_valid)
        fs_in_data = random_word();
    end
    if (fs_in_valid && live)
      words_in++;
    if (fs_in_valid && !live)
      dropped_in_reset++;
    was_live = live;
  end

  // Sample the input where the relay does
  logic         in_valid [0:1];
  logic [143:0] in_data [0:1];
  logic         in_live [0:1];

  initial begin
    for (int i = 0; i < 2; i++) begin
      in_valid[i] = 0;
      in_live[i] = 0;
      in_data[i] = '0;
    end
  end

  always @(posedge fs_clk) begin
    in_valid[1] <= in_valid[0];
    in_data[1] <= in_data[0];
    in_live[1] <= in_live[0];
    in_valid[0] <= fs_in_valid;
    in_data[0] <= fs_in_data;
    in_live[0] <= live;
  end

  // Count resets that find a taken word in the relay, and words taken after fs_rst_n fell
  longint falls_with_word = 0;
  longint taken_in_reset = 0;
  always @(negedge fs_rst_n)
    if (in_valid[0] && in_live[0])
      falls_with_word++;

  always @(posedge fs_clk)
    if (!fs_rst_n && fs_in_valid && live)
      taken_in_reset++;

  // Every output word is the word taken two cycles earlier
  logic [143:0] last_out;
  bit           started = 0;

  always @(negedge fs_clk) begin
    cycle++;
    if (!done && started) begin
      if (in_valid[1] && in_live[1]) begin
        if (!fs_out_valid)
          fail("word taken two cycles earlier missing at the output");
        else if (fs_out_data !== in_data[1])
          fail($sformatf("data expected %h got %h", in_data[1], fs_out_data));
      end else if (fs_out_valid) begin
        fail("fs_out_valid without a word taken two cycles earlier");
      end
      if (fs_out_valid && edges_in_reset > SYNC_STAGES)
        fail($sformatf("fs_out_valid high %0d fs_clk edges into a frame-store reset", edges_in_reset));
      if (!fs_out_valid && fs_out_data !== last_out)
        fail($sformatf("fs_out_data changed with fs_out_valid low: %h to %h", last_out, fs_out_data));
    end
    if (fs_out_valid)
      words_out++;
    last_out = fs_out_data;
    if (armed && in_live[0] && in_live[1])
      started = 1;
  end

endmodule

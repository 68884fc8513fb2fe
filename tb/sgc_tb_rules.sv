// Port protocol assertions
`timescale 1ns/1ps

module sgc_tb_rules #(
  parameter int OUT_LATENCY = 16,
  parameter int AHB_WAIT_LIMIT = 64
) (
  input logic        armed,
  input logic        done,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        vid_in_sol,
  input logic        vid_out_valid,
  input logic        vid_out_sof,
  input logic        vid_out_sol,
  input logic [39:0] vid_out_pair,
  input logic        ahb_clk,
  input logic        ahb_rst_n,
  input logic        ahb_hsel,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp
);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("%t ERROR rule: %s", $realtime, text);
  endtask

  // Transfer in its data phase, as the slave sees it
  logic data_phase = 0;
  always @(posedge ahb_clk or negedge ahb_rst_n)
    if (!ahb_rst_n)
      data_phase <= 0;
    else if (ahb_hready)
      data_phase <= ahb_hsel && ahb_htrans[1];

  // The port is quiet during its own reset
  ahb_quiet_in_reset: assert property (@(negedge ahb_clk) disable iff (!armed || done)
    !ahb_rst_n |-> ahb_hreadyout && !ahb_hresp)
    else fail("ahb_hreadyout low or ahb_hresp high during AHB reset");

  // Count consecutive wait cycles
  int waits = 0;
  always @(negedge ahb_clk)
    if (!ahb_rst_n || ahb_hreadyout)
      waits = 0;
    else
      waits++;

  // AHB-Lite responses
  ahb_error_two_cycles: assert property (@(negedge ahb_clk) disable iff (!armed || !ahb_rst_n || done)
    ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else fail("ERROR response not completed in its second cycle");

  ahb_error_first_cycle: assert property (@(negedge ahb_clk) disable iff (!armed || !ahb_rst_n || done)
    ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first wait cycle");

  ahb_response_in_data_phase: assert property (@(negedge ahb_clk) disable iff (!armed || !ahb_rst_n || done)
    ahb_hresp |-> data_phase)
    else fail("ERROR response outside a data phase");

  ahb_bounded_wait: assert property (@(negedge ahb_clk) disable iff (!armed || !ahb_rst_n || done)
    waits <= AHB_WAIT_LIMIT)
    else fail($sformatf("ahb_hreadyout low for more than %0d cycles", AHB_WAIT_LIMIT));

  // Input line starts of the last clocks
  logic [OUT_LATENCY-1:0] sol_history = '0;
  always @(posedge core_clk)
    sol_history <= {sol_history[OUT_LATENCY-2:0], vid_in_sol};

  // Corrected video output
  video_blank_in_reset: assert property (@(negedge core_clk) disable iff (!armed || done)
    !core_rst_n |-> !vid_out_valid && !vid_out_sof && !vid_out_sol && vid_out_pair == 0)
    else fail("video output not blanked during core reset");

  video_quiet_between_pairs: assert property (@(negedge core_clk) disable iff (!armed || !core_rst_n || done)
    !vid_out_valid |-> !vid_out_sof && !vid_out_sol && vid_out_pair == 0)
    else fail($sformatf("vid_out_sof %b, vid_out_sol %b or vid_out_pair %h without vid_out_valid",
                        vid_out_sof, vid_out_sol, vid_out_pair));

  video_sof_on_sol: assert property (@(negedge core_clk) disable iff (!armed || !core_rst_n || done)
    vid_out_sof |-> vid_out_sol)
    else fail("vid_out_sof without vid_out_sol");

  video_sol_on_pair: assert property (@(negedge core_clk) disable iff (!armed || !core_rst_n || done)
    vid_out_sol |-> vid_out_valid)
    else fail("vid_out_sol without a valid pair");

  video_sol_latency: assert property (@(negedge core_clk) disable iff (!armed || !core_rst_n || done)
    vid_out_sol |-> sol_history[OUT_LATENCY - 1])
    else fail($sformatf("vid_out_sol not %0d clocks after a vid_in_sol", OUT_LATENCY));

  video_pairs_consecutive: assert property (@(negedge core_clk) disable iff (!armed || !core_rst_n || done)
    vid_out_valid && !vid_out_sol |-> $past(vid_out_valid))
    else fail("gap between the pairs of an output line");

endmodule

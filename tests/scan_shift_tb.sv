`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 48;
  localparam int LEAD = 16;
  localparam int TAIL = 64;
  localparam realtime PERIOD = 10ns;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hresetn = 1;

  logic axi_awvalid = 0, axi_awready;
  logic [7:0] axi_awid = '0;
  logic [39:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic axi_wvalid = 0, axi_wready;
  logic [255:0] axi_wdata = '0;
  logic [31:0] axi_wstrb = '0;
  logic axi_wlast = 0;
  logic axi_bvalid, axi_bready = 0;
  logic [7:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0, axi_arready;
  logic [7:0] axi_arid = '0;
  logic [39:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_rvalid, axi_rready = 0;
  logic [7:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic be_cmd_valid, be_cmd_ready = 0, be_cmd_write;
  logic [33:0] be_cmd_addr;
  logic [7:0] be_cmd_tag;
  logic [3:0] be_cmd_mask;
  logic be_wvalid, be_wready = 0;
  logic [255:0] be_wdata;
  logic [31:0] be_wcheck;
  logic be_wlast;
  logic be_rvalid = 0, be_rready;
  logic [255:0] be_rdata = '0;
  logic [31:0] be_rcheck = '0;
  logic [7:0] be_rtag = '0;
  logic be_rlast = 0;
  logic [31:0] be_bank_ready = '0;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic fault_lockstep, fault_ecc_ce, fault_ecc_ue;
  logic bist_done, bist_fail;

  logic scan_en = 1;
  logic scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dfe dut (.*);

  // both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // zeros, a marker with the chain number, then 0011 repeated
  function automatic logic stream(int chain, int cycle);
    logic [7:0] marker;
    marker = {2'b10, chain[5:0]};
    if (cycle < LEAD)
      return 1'b0;
    if (cycle < LEAD + 8)
      return marker[7 - (cycle - LEAD)];
    return ((cycle - LEAD - 8) >> 1) & 1;
  endfunction

  int length [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  string first_note [CHAINS];

  initial begin
    string path;
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("bench stopped: no +lengths file");
      $finish;
    end
    longest = 0;
    failed = 0;
    foreach (length[chain])
      length[chain] = 0;
    $readmemh(path, length);
    foreach (length[chain]) begin
      if (length[chain] <= 0) begin
        $display("bench stopped: no length for chain %0d in %s", chain, path);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
      unknowns[chain] = 0;
    end
    cycles = longest + LEAD + 8 + TAIL;

    // edge t loads stream(t), so after it a chain of n flops shows stream(t - n + 1)
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream(chain, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int depth;
        logic expected;
        depth = cycle - length[chain] + 1;
        if (depth < 0)
          continue;
        expected = stream(chain, depth) ^ length[chain][0];
        if ($isunknown(scan_out[chain]))
          unknowns[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            first_note[chain] = $sformatf("bit %0d of the stream: expected %b, got %b",
                                          depth, expected, scan_out[chain]);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, cycle + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      int checked;
      polarity = length[chain][0] ? "inverted" : "true";
      checked = cycles - length[chain] + 1;
      if (errors[chain] == 0)
        $display("PASS chain %0d: %0d flops, %s, %0d bits checked", chain, length[chain],
                 polarity, checked);
      else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong (%0d unknown), first at %s",
                 chain, length[chain], polarity, errors[chain], checked, unknowns[chain],
                 first_note[chain]);
      end
    end
    $display("bench end: %0d chains, %0d cycles, %0d failed", CHAINS, cycles, failed);
    $finish;
  end

endmodule

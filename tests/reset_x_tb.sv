`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 1.25ns;
  localparam realtime HCLK_PERIOD = 2.5ns;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int WATCHDOG_CYCLES = 5000;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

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
  logic axi_bvalid, axi_bready = 1;
  logic [7:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 0, axi_arready;
  logic [7:0] axi_arid = '0;
  logic [39:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_rvalid, axi_rready = 1;
  logic [7:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;

  logic be_cmd_valid, be_cmd_ready = 1, be_cmd_write;
  logic [33:0] be_cmd_addr;
  logic [7:0] be_cmd_tag;
  logic [3:0] be_cmd_mask;
  logic be_wvalid, be_wready = 1;
  logic [255:0] be_wdata;
  logic [31:0] be_wcheck;
  logic be_wlast;
  logic be_rvalid = 0, be_rready;
  logic [255:0] be_rdata = '0;
  logic [31:0] be_rcheck = '0;
  logic [7:0] be_rtag = '0;
  logic be_rlast = 0;
  logic [31:0] be_bank_ready = '1;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout, ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic fault_lockstep, fault_ecc_ce, fault_ecc_ue;
  logic bist_done, bist_fail;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  dfe dut (.*);

  // a single slave, so the bus returns its own ready
  assign ahb_hready = ahb_hreadyout;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(0.3ns);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs, by domain
  localparam int CORE_ITEMS = 14;
  localparam int FABRIC_ITEMS = 2;
  string core_names [CORE_ITEMS] = '{"axi_awready", "axi_wready", "axi_bvalid", "axi_arready",
    "axi_rvalid", "be_cmd_valid", "be_wvalid", "be_rready", "fault_lockstep", "fault_ecc_ce",
    "fault_ecc_ue", "bist_done", "bist_fail", "scan_out"};
  string fabric_names [FABRIC_ITEMS] = '{"ahb_hreadyout", "ahb_hresp"};

  function automatic logic [CORE_ITEMS-1:0] core_unknown();
    return {$isunknown(scan_out), $isunknown(bist_fail), $isunknown(bist_done),
            $isunknown(fault_ecc_ue), $isunknown(fault_ecc_ce), $isunknown(fault_lockstep),
            $isunknown(be_rready), $isunknown(be_wvalid), $isunknown(be_cmd_valid),
            $isunknown(axi_rvalid), $isunknown(axi_arready), $isunknown(axi_bvalid),
            $isunknown(axi_wready), $isunknown(axi_awready)};
  endfunction

  function automatic logic [FABRIC_ITEMS-1:0] fabric_unknown();
    return {$isunknown(ahb_hresp), $isunknown(ahb_hreadyout)};
  endfunction

  bit core_on = 0;
  bit fabric_on = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int core_misses [CORE_ITEMS];
  int fabric_misses [FABRIC_ITEMS];
  realtime core_first [CORE_ITEMS];
  realtime fabric_first [FABRIC_ITEMS];

  always @(negedge clk) begin
    if (core_on) begin
      logic [CORE_ITEMS-1:0] unknown;
      unknown = core_unknown();
      core_samples++;
      for (int item = 0; item < CORE_ITEMS; item++)
        if (unknown[item]) begin
          if (core_misses[item] == 0)
            core_first[item] = $realtime;
          core_misses[item]++;
        end
    end
  end

  always @(negedge hclk) begin
    if (fabric_on) begin
      logic [FABRIC_ITEMS-1:0] unknown;
      unknown = fabric_unknown();
      fabric_samples++;
      for (int item = 0; item < FABRIC_ITEMS; item++)
        if (unknown[item]) begin
          if (fabric_misses[item] == 0)
            fabric_first[item] = $realtime;
          fabric_misses[item]++;
        end
    end
  end

  // back end: takes every command and write beat, returns each read line four cycles later
  logic [7:0] read_tags [$];

  always @(negedge clk)
    if (rst_n && be_cmd_valid === 1'b1 && be_cmd_write === 1'b0)
      read_tags.push_back(be_cmd_tag);

  initial begin
    forever begin
      wait (read_tags.size() > 0);
      repeat (4) @(posedge clk);
      for (int beat = 0; beat < 2; beat++) begin
        #(0.1ns);
        be_rvalid = 1;
        be_rtag = read_tags[0];
        be_rlast = beat == 1;
        do @(negedge clk); while (be_rready !== 1'b1);
        @(posedge clk);
      end
      #(0.1ns);
      be_rvalid = 0;
      be_rlast = 0;
      void'(read_tags.pop_front());
    end
  end

  // a handshake is taken at the edge after the negedge that sees ready
  task automatic next_edge();
    @(posedge clk);
    #(0.1ns);
  endtask

  logic [1:0] write_response;
  logic [1:0] read_responses [2];
  logic read_last [2];
  logic [31:0] register_data;
  logic register_response;

  task automatic write_line(logic [39:0] address, logic [7:0] id);
    @(posedge clk);
    #(0.1ns);
    axi_awvalid = 1;
    axi_awid = id;
    axi_awaddr = address;
    axi_awlen = 8'd1;
    axi_awsize = 3'd5;
    axi_awburst = 2'd1;
    do @(negedge clk); while (axi_awready !== 1'b1);
    next_edge();
    axi_awvalid = 0;
    for (int beat = 0; beat < 2; beat++) begin
      axi_wvalid = 1;
      axi_wdata = {8{32'h5A5A_0000 + beat}};
      axi_wstrb = '1;
      axi_wlast = beat == 1;
      do @(negedge clk); while (axi_wready !== 1'b1);
      next_edge();
    end
    axi_wvalid = 0;
    axi_wlast = 0;
    do @(negedge clk); while (axi_bvalid !== 1'b1);
    write_response = axi_bresp;
    next_edge();
  endtask

  task automatic read_line(logic [39:0] address, logic [7:0] id);
    @(posedge clk);
    #(0.1ns);
    axi_arvalid = 1;
    axi_arid = id;
    axi_araddr = address;
    axi_arlen = 8'd1;
    axi_arsize = 3'd5;
    axi_arburst = 2'd1;
    do @(negedge clk); while (axi_arready !== 1'b1);
    next_edge();
    axi_arvalid = 0;
    for (int beat = 0; beat < 2; beat++) begin
      do @(negedge clk); while (axi_rvalid !== 1'b1);
      read_responses[beat] = axi_rresp;
      read_last[beat] = axi_rlast;
      next_edge();
    end
  endtask

  task automatic read_register(logic [11:0] address);
    @(posedge hclk);
    #(0.1ns);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    do @(negedge hclk); while (ahb_hready !== 1'b1);
    @(posedge hclk);
    #(0.1ns);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    register_data = ahb_hrdata;
    register_response = ahb_hresp;
    @(posedge hclk);
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("bench stopped: no end after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  initial begin
    int failed;

    // both resets from the first edge, released each on its own clock
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge hclk);
    #(0.1ns);
    hresetn = 1;
    fabric_on = 1;
    @(posedge clk);
    #(0.1ns);
    rst_n = 1;
    core_on = 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    write_line(40'h00_0000_1000, 8'h03);
    read_line(40'h00_0000_2000, 8'h05);
    read_register(12'h000);
    repeat (50) @(posedge clk);

    failed = 0;
    if (write_response === 2'b00 && read_responses[0] === 2'b00 && read_responses[1] === 2'b00
        && read_last[0] === 1'b0 && read_last[1] === 1'b1 && register_response === 1'b0
        && register_data === 32'h0DFE_0100)
      $display("PASS traffic: one write and one read line OKAY, ID register read %h", register_data);
    else begin
      failed++;
      $display("FAIL traffic: B %b, R %b %b, rlast %b %b, ID register %h with response %b",
               write_response, read_responses[0], read_responses[1], read_last[0], read_last[1],
               register_data, register_response);
    end

    for (int item = 0; item < CORE_ITEMS; item++)
      if (core_misses[item] == 0)
        $display("PASS %s: known in %0d samples", core_names[item], core_samples);
      else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.2f ns", core_names[item],
                 core_misses[item], core_samples, core_first[item]);
      end
    for (int item = 0; item < FABRIC_ITEMS; item++)
      if (fabric_misses[item] == 0)
        $display("PASS %s: known in %0d samples", fabric_names[item], fabric_samples);
      else begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d samples, first at %0.2f ns", fabric_names[item],
                 fabric_misses[item], fabric_samples, fabric_first[item]);
      end
    $display("bench end: %0d items, %0d failed", CORE_ITEMS + FABRIC_ITEMS + 1, failed);
    $finish;
  end

endmodule

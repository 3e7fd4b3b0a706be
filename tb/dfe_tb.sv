module dfe_tb;
  import dfe_ref::*;

  localparam int SCAN_CHAINS = 48;

  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [7:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [7:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         be_cmd_valid;
  logic         be_cmd_ready;
  logic         be_cmd_write;
  logic [33:0]  be_cmd_addr;
  logic [7:0]   be_cmd_tag;
  logic [3:0]   be_cmd_mask;
  logic         be_wvalid;
  logic         be_wready;
  logic [255:0] be_wdata;
  logic [31:0]  be_wcheck;
  logic         be_wlast;
  logic         be_rvalid;
  logic         be_rready;
  logic [255:0] be_rdata;
  logic [31:0]  be_rcheck;
  logic [7:0]   be_rtag;
  logic         be_rlast;
  logic [31:0]  be_bank_ready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         fault_lockstep;
  logic         fault_ecc_ce;
  logic         fault_ecc_ue;
  logic         bist_done;
  logic         bist_fail;

  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  dfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .be_cmd_valid  (be_cmd_valid),
    .be_cmd_ready  (be_cmd_ready),
    .be_cmd_write  (be_cmd_write),
    .be_cmd_addr   (be_cmd_addr),
    .be_cmd_tag    (be_cmd_tag),
    .be_cmd_mask   (be_cmd_mask),
    .be_wvalid     (be_wvalid),
    .be_wready     (be_wready),
    .be_wdata      (be_wdata),
    .be_wcheck     (be_wcheck),
    .be_wlast      (be_wlast),
    .be_rvalid     (be_rvalid),
    .be_rready     (be_rready),
    .be_rdata      (be_rdata),
    .be_rcheck     (be_rcheck),
    .be_rtag       (be_rtag),
    .be_rlast      (be_rlast),
    .be_bank_ready (be_bank_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .fault_lockstep(fault_lockstep),
    .fault_ecc_ce  (fault_ecc_ce),
    .fault_ecc_ue  (fault_ecc_ue),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dfe_tb_axi_master u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rlast   (axi_rlast)
  );

  dfe_tb_backend u_backend (
    .clk           (clk),
    .rst_n         (rst_n),
    .be_cmd_valid  (be_cmd_valid),
    .be_cmd_ready  (be_cmd_ready),
    .be_cmd_write  (be_cmd_write),
    .be_cmd_addr   (be_cmd_addr),
    .be_cmd_tag    (be_cmd_tag),
    .be_cmd_mask   (be_cmd_mask),
    .be_wvalid     (be_wvalid),
    .be_wready     (be_wready),
    .be_wdata      (be_wdata),
    .be_wcheck     (be_wcheck),
    .be_wlast      (be_wlast),
    .be_rvalid     (be_rvalid),
    .be_rready     (be_rready),
    .be_rdata      (be_rdata),
    .be_rcheck     (be_rcheck),
    .be_rtag       (be_rtag),
    .be_rlast      (be_rlast),
    .be_bank_ready (be_bank_ready)
  );

  dfe_tb_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // clocks

  real clk_period;
  real hclk_period;
  real hclk_stretch;
  real hclk_offset;

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    #(clk_period / 2);
    forever begin
      clk = 1;
      #(clk_period / 2);
      clk = 0;
      #(clk_period / 2);
    end
  end

  // hclk runs 0.4% fast, so its phase against clk drifts through a whole cycle every 125 hclk cycles
  initial begin
    hclk_period = 2.49;
    hclk_stretch = 0.0;
    hclk_offset = 0.1 + 0.01 * $urandom_range(200);
    hclk = 0;
    #(hclk_offset);
    forever begin
      hclk = 1;
      #(hclk_period / 2);
      hclk = 0;
      #(hclk_period / 2 + hclk_stretch);
      hclk_stretch = 0;
    end
  end

  // state

  dfe_model model;
  string    test_name;
  string    step;
  longint   cycle;
  longint   watchdog_limit;
  bit       monitor_on;
  bit       trace;
  bit       passed;
  bit       reset_check_on;
  bit       lockstep_previous;
  bit       lockstep_armed;
  longint   lockstep_rise;
  bit       bist_done_previous;
  longint   bist_done_rise;
  longint   last_response_cycle;
  longint   north_handshakes;
  longint   address_handshakes;
  axi_stream   stream;
  dfe_traffic  traffic;

  initial begin
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    cycle = 0;
    watchdog_limit = 200000;
    monitor_on = 0;
    reset_check_on = 0;
    lockstep_previous = 0;
    lockstep_armed = 0;
    lockstep_rise = -1;
    bist_done_previous = 0;
    bist_done_rise = -1;
    last_response_cycle = 0;
    north_handshakes = 0;
    address_handshakes = 0;
    trace = $test$plusargs("trace");
    passed = 0;
  end

  // port monitor, which takes each handshake from the values just before the edge

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;

    if (reset_check_on && !rst_n) begin
      if (axi_awvalid && axi_awready)   mismatch("axi_aw", "no handshake while rst_n is low", "awvalid and awready high");
      if (axi_wvalid && axi_wready)     mismatch("axi_w", "no handshake while rst_n is low", "wvalid and wready high");
      if (axi_bvalid && axi_bready)     mismatch("axi_b", "no handshake while rst_n is low", "bvalid and bready high");
      if (axi_arvalid && axi_arready)   mismatch("axi_ar", "no handshake while rst_n is low", "arvalid and arready high");
      if (axi_rvalid && axi_rready)     mismatch("axi_r", "no handshake while rst_n is low", "rvalid and rready high");
      if (be_cmd_valid && be_cmd_ready) mismatch("be_cmd", "no handshake while rst_n is low", "be_cmd_valid and be_cmd_ready high");
      if (be_wvalid && be_wready)       mismatch("be_w", "no handshake while rst_n is low", "be_wvalid and be_wready high");
      if (be_rvalid && be_rready)       mismatch("be_r", "no handshake while rst_n is low", "be_rvalid and be_rready high");
    end

    if (trace && rst_n)
      print_handshakes();

    if (monitor_on && rst_n) begin
      if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, be_cmd_valid, be_wvalid, be_rready,
                      fault_lockstep, fault_ecc_ce, fault_ecc_ue, bist_done, bist_fail}))
        mismatch("outputs", "known valid, ready, fault and BIST outputs after reset", "an unknown value");
      if (axi_awvalid && axi_awready) begin
        model.on_aw(axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        address_handshakes++;
      end
      if (axi_wvalid && axi_wready)
        model.on_w(axi_wdata, axi_wstrb, axi_wlast);
      if (axi_arvalid && axi_arready) begin
        model.on_ar(axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
        address_handshakes++;
      end
      if (be_wvalid && be_wready)
        model.on_bew(be_wdata, be_wcheck, be_wlast);
      if (be_cmd_valid && be_cmd_ready) begin
        if ($isunknown({be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_mask}))
          mismatch("be_cmd", "a known command", "an unknown value");
        model.on_cmd(be_cmd_write, be_cmd_addr, be_cmd_tag, be_cmd_mask, be_bank_ready);
      end
      if (be_rvalid && be_rready)
        model.on_ber(be_rdata, be_rcheck, be_rtag, be_rlast);
      if (axi_rvalid && axi_rready) begin
        if ($isunknown({axi_rid, axi_rresp, axi_rlast}))
          mismatch("axi_r", "known rid, rresp and rlast", "an unknown value");
        model.on_r(axi_rid, axi_rdata, axi_rresp, axi_rlast);
        last_response_cycle = cycle;
        north_handshakes++;
      end
      if (axi_bvalid && axi_bready) begin
        if ($isunknown({axi_bid, axi_bresp}))
          mismatch("axi_b", "known bid and bresp", "an unknown value");
        model.on_b(axi_bid, axi_bresp);
        last_response_cycle = cycle;
        north_handshakes++;
      end
    end

    // an output seen high here was set at the previous edge
    if (fault_lockstep === 1'b1 && !lockstep_previous) begin
      lockstep_rise = cycle - 1;
      if (monitor_on && rst_n === 1'b1 && !lockstep_armed)
        mismatch("fault_lockstep", "low while no INJECT_LOCK flip is armed", $sformatf("high at edge %0d", lockstep_rise));
    end
    lockstep_previous = fault_lockstep === 1'b1;
    if (bist_done === 1'b1 && !bist_done_previous)
      bist_done_rise = cycle - 1;
    bist_done_previous = bist_done === 1'b1;

    if (cycle > watchdog_limit) begin
      mismatch("watchdog", $sformatf("the run to end within %0d core cycles", watchdog_limit),
               $sformatf("%s still waiting (outstanding %s)", step, model.describe_outstanding()));
    end
  end

  // helpers

  function automatic void print_handshakes();
    if (axi_awvalid && axi_awready)
      $display("%0d AW id %02h addr %h len %0d size %0d burst %0d", cycle, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    if (axi_wvalid && axi_wready)
      $display("%0d W strb %h last %0d", cycle, axi_wstrb, axi_wlast);
    if (axi_bvalid && axi_bready)
      $display("%0d B id %02h resp %0d", cycle, axi_bid, axi_bresp);
    if (axi_arvalid && axi_arready)
      $display("%0d AR id %02h addr %h len %0d size %0d burst %0d", cycle, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    if (axi_rvalid && axi_rready)
      $display("%0d R id %02h resp %0d last %0d", cycle, axi_rid, axi_rresp, axi_rlast);
    if (be_cmd_valid && be_cmd_ready)
      $display("%0d CMD %s line %h tag %02h mask %b", cycle, choose(be_cmd_write, "write", "read"), be_cmd_addr, be_cmd_tag, be_cmd_mask);
    if (be_wvalid && be_wready)
      $display("%0d BE_W last %0d", cycle, be_wlast);
    if (be_rvalid && be_rready)
      $display("%0d BE_R tag %02h last %0d", cycle, be_rtag, be_rlast);
  endfunction

  // two or more flips in one word make the line unknown to the model
  function automatic void corrupt_line(logic [33:0] line, int word, logic [63:0] data_flips, logic [7:0] check_flips);
    u_backend.corrupt(line, word, data_flips, check_flips);
    if ($countones(data_flips) + $countones(check_flips) > 1)
      model.axi_unknown[line] = 1;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic stall_fail(string what);
    mismatch(what, "completion", $sformatf("a stall (outstanding %s, master queues %0d, back end %0d)",
             model.describe_outstanding(), u_axi.queued(), u_backend.pending()));
  endtask

  function automatic bit all_idle();
    return u_axi.queued() == 0 && model.outstanding() == 0 && u_backend.pending() == 0 && !axi_bvalid && !axi_rvalid;
  endfunction

  task automatic wait_idle(string what, int limit = 20000);
    int waited;
    waited = 0;
    step = what;
    while (!all_idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        stall_fail(what);
    end
    cycles(4);
  endtask

  task automatic set_traffic_knobs(int gap, int stall);
    u_axi.aw_gap = gap;
    u_axi.w_gap = gap;
    u_axi.ar_gap = gap;
    u_axi.b_stall = stall;
    u_axi.r_stall = stall;
    u_backend.cmd_stall = stall;
    u_backend.w_stall = stall;
    u_backend.r_gap = stall;
  endtask

  // AHB accesses

  // every register access goes through one process, which keeps each call short

  typedef enum int {ACCESS_PLAIN, ACCESS_WRITE, ACCESS_READ, ACCESS_EXPECT} access_kind_t;

  access_kind_t request_kind;
  logic         request_write;
  logic [11:0]  request_addr;
  logic [31:0]  request_data;
  logic [2:0]   request_size;
  logic [31:0]  request_mask;
  logic         request_error;
  int           requests_made;
  int           requests_done;
  logic [31:0]  result_data;
  logic         result_response;
  bit           result_aborted;

  initial begin
    int ticket;
    int waited;
    requests_made = 0;
    requests_done = 0;
    forever begin
      @(negedge hclk);
      if (requests_made == requests_done)
        continue;
      ticket = u_ahb.push(request_write, request_addr, request_data, request_size);
      waited = 0;
      while (!u_ahb.finished(ticket)) begin
        @(negedge hclk);
        waited++;
        if (waited > 3000)
          stall_fail($sformatf("ahb %s %s", choose(request_write, "write", "read"), reg_name(request_addr)));
      end
      result_aborted = u_ahb.outcome_of(ticket) == 2;
      result_response = u_ahb.response_of(ticket);
      result_data = u_ahb.data_of(ticket);
      if (!result_aborted && u_ahb.shape_bad(ticket))
        mismatch("ahb", $sformatf("a two-cycle ERROR response to %s", reg_name(request_addr)), "an ERROR in one cycle");
      if (request_kind != ACCESS_PLAIN && (result_aborted || result_response != request_error))
        mismatch("ahb", $sformatf("%s on the %s %s", choose(request_error, "ERROR", "OKAY"), choose(request_write, "write to", "read of"),
                 reg_name(request_addr)), choose(result_aborted, "an aborted transfer", choose(result_response, "ERROR", "OKAY")));
      if (request_kind == ACCESS_EXPECT && (result_data & request_mask) != (request_data & request_mask))
        mismatch("ahb", $sformatf("%s = 0x%08h (mask 0x%08h)", reg_name(request_addr), request_data, request_mask),
                 $sformatf("0x%08h", result_data));
      if (request_write && !result_response && request_addr == REG_FAULT_CLEAR)
        model.clear_flags(request_data);
      requests_done++;
    end
  end

  task automatic register_access(access_kind_t kind, logic write, logic [11:0] addr, logic [31:0] data, logic [2:0] size,
                                 logic [31:0] mask, logic expect_error);
    request_kind = kind;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_size = size;
    request_mask = mask;
    request_error = expect_error;
    if (write && addr == REG_INJECT_LOCK && data[1:0] != 2'b00)
      lockstep_armed = 1;
    requests_made++;
    wait (requests_done == requests_made);
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size,
                            output logic [31:0] rdata, output logic response, output bit aborted);
    register_access(ACCESS_PLAIN, write, addr, wdata, size, '1, 0);
    rdata = result_data;
    response = result_response;
    aborted = result_aborted;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] value, logic expect_error = 0);
    register_access(ACCESS_WRITE, 1, addr, value, 3'd2, '1, expect_error);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, input logic expect_error = 0);
    register_access(ACCESS_READ, 0, addr, 32'h0, 3'd2, '1, expect_error);
    value = result_data;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    register_access(ACCESS_EXPECT, 0, addr, expected, 3'd2, mask, 0);
  endtask

  task automatic check_reset_values();
    for (int i = 0; i < REG_COUNT; i++)
      reg_expect(REG_OFFSETS[i], reg_reset_value(REG_OFFSETS[i]));
  endtask

  // resets

  task automatic power_on_reset();
    rst_n = 0;
    hresetn = 0;
    repeat (16) @(posedge clk);
    @(posedge hclk);
    #(0.1) hresetn = 1;
    @(posedge clk);
    #(0.1) rst_n = 1;
    monitor_on = 1;
    reset_check_on = 1;
    repeat (30) @(negedge clk);
  endtask

  // rst_n falls at offset_fraction of a cycle after an edge and rises just after an edge
  task automatic core_reset_assert(real offset_fraction, bit drive_high);
    @(posedge clk);
    #(clk_period * offset_fraction);
    rst_n = 0;
    lockstep_armed = 0;
    if (drive_high) begin
      u_axi.reset_drive = 1;
      u_backend.reset_drive = 1;
    end
  endtask

  // the bench drops its own transfers too, so that none stays open across a core reset
  task automatic core_reset_discard();
    u_axi.reset_drive = 0;
    u_backend.reset_drive = 0;
    @(negedge clk);
    @(negedge clk);
    stream.flush();
    u_backend.flush();
    model.flush();
    u_backend.load_model(model);
  endtask

  task automatic core_reset_release(bit go_on_release);
    if (go_on_release)
      u_axi.go_on_release = 1;
    @(posedge clk);
    #(0.1) rst_n = 1;
  endtask

  task automatic core_reset_quiet();
    core_reset_assert(0.1 + 0.008 * $urandom_range(100), 0);
    cycles(8);
    core_reset_discard();
    core_reset_release(0);
    cycles(12);
  endtask

  task automatic fabric_reset_assert(real offset_fraction);
    @(posedge hclk);
    #(hclk_period * offset_fraction);
    hresetn = 0;
  endtask

  // the first transfer queued in the master is presented in the cycle in which hresetn rises
  task automatic fabric_reset_release();
    @(negedge hclk);
    u_ahb.go_on_release = 1;
    @(posedge hclk);
    #(0.1) hresetn = 1;
  endtask

  // move the next hclk rising edge to phase (in ns) after a clk rising edge, then keep 2:1
  task automatic set_hclk_phase(real phase);
    real next_edge;
    real offset;
    hclk_period = 2 * clk_period;
    @(posedge hclk);
    @(posedge hclk);
    next_edge = $realtime + hclk_period;
    offset = next_edge - clk_period / 2;
    offset = offset - clk_period * $floor(offset / clk_period);
    hclk_stretch = phase - offset;
    if (hclk_stretch < 0)
      hclk_stretch += clk_period;
    @(posedge hclk);
  endtask

  // final checks of a run

  task automatic check_memory(string when);
    int lines;
    lines = u_backend.check_model(model);
    $display("%s: %0d lines of back-end memory equal the model", when, lines);
  endtask

  task automatic check_ecc_state(string when);
    logic [31:0] value;
    logic [31:0] address_low;
    logic [31:0] address_high;
    logic [31:0] info;
    ecc_log_t seen;
    ecc_log_t matched[$];
    reg_read(REG_ECC_CE_COUNT, value);
    if (value != 32'(model.ce_count))
      mismatch("ECC_CE_COUNT", $sformatf("%0d after %s", model.ce_count, when), $sformatf("%0d", value));
    reg_read(REG_ECC_UE_COUNT, value);
    if (value != 32'(model.ue_count))
      mismatch("ECC_UE_COUNT", $sformatf("%0d after %s", model.ue_count, when), $sformatf("%0d", value));
    reg_expect(REG_STATUS, {29'd0, model.ue_flag, model.ce_flag, 1'b0}, 32'h6);
    cycles(4);
    if (fault_ecc_ce !== model.ce_flag || fault_ecc_ue !== model.ue_flag)
      mismatch("fault_ecc", $sformatf("fault_ecc_ce %0d fault_ecc_ue %0d after %s", model.ce_flag, model.ue_flag, when),
               $sformatf("%b %b", fault_ecc_ce, fault_ecc_ue));

    reg_read(REG_ERR_ADDR_LO, address_low);
    reg_read(REG_ERR_ADDR_HI, address_high);
    reg_read(REG_ERR_INFO, info);
    if (model.log_options.size() == 0) begin
      if (info != 0 || address_low != 0 || address_high != 0)
        mismatch("ERR_INFO", $sformatf("an empty log after %s", when),
                 $sformatf("ERR_ADDR 0x%08h_%08h ERR_INFO 0x%08h", address_high, address_low, info));
      return;
    end
    seen = '{info[12], {address_high[1:0], address_low}, info[10:8], info[7:0], info[14:13]};
    matched = model.log_options.find(e) with (e == seen);
    if (address_high[31:2] != 0 || info[31] != 1 || info[30:15] != 0 || info[11] != 0 || matched.size() == 0)
      mismatch("ERR_INFO", $sformatf("%s after %s", describe_log(model.log_options), when),
               $sformatf("ERR_ADDR 0x%08h_%08h ERR_INFO 0x%08h", address_high, address_low, info));
    model.log_options = matched;
  endtask

  function automatic string describe_log(ecc_log_t options[$]);
    string text;
    text = options.size() > 1 ? "one of" : "";
    foreach (options[i])
      text = {text, $sformatf(" {line 0x%09h, %s, word %0d, syndrome 0x%02h, source %0d}", options[i].line,
              choose(options[i].ue, "UE", "CE"), options[i].word, options[i].syndrome, options[i].source)};
    return text;
  endfunction

  task automatic finish_run(bit lockstep_allowed = 0);
    wait_idle("drain at the end of the run");
    check_memory("end of run");
    check_ecc_state("end of run");
    if (!lockstep_allowed && fault_lockstep !== 1'b0)
      mismatch("fault_lockstep", "0 with no injection", $sformatf("%b", fault_lockstep));
    $display("run %s: %0d AW, %0d AR, %0d back-end commands, %0d core cycles", test_name, model.aw_count, model.ar_count,
             model.cmd_count, cycle);
    passed = 1;
    $finish;
  endtask

  // runs

  task automatic test_workload();
    int requests;
    int first;
    int last;
    longint start_cycle;
    longint end_cycle;
    int start_count;
    int end_count;
    real per_line;
    requests = 8000;
    void'($value$plusargs("requests=%d", requests));
    watchdog_limit = cycle + 12 * requests + 20000;
    u_backend.read_latency = 16;
    u_backend.bank_busy = 3;
    model.holdoff_check = 3;
    traffic.random_traffic(requests, 50, 3, 64, 16);
    first = requests / 10;
    last = requests - requests / 10;
    while (model.cmd_count < first)
      @(negedge clk);
    start_cycle = cycle;
    start_count = model.cmd_count;
    while (model.cmd_count < last)
      @(negedge clk);
    end_cycle = cycle;
    end_count = model.cmd_count;
    per_line = real'(end_cycle - start_cycle) / real'(end_count - start_count);
    $display("workload: %0d back-end line transfers in %0d core cycles", end_count - start_count, end_cycle - start_cycle);
    $display("FIGURE cycles_per_line %0.3f", per_line);
    wait_idle("workload drain");
    check_ecc_state("workload");
    reg_expect(REG_STATUS, 32'h0);
    finish_run();
  endtask

  task automatic test_order();
    logic [33:0] line;
    line_data_t first;
    line_data_t second;
    line_data_t expected;
    line_strobe_t strobe_a;
    line_strobe_t strobe_b;
    int index;
    int partial_index;
    int b_base;
    int stream_end;
    write_rec partial;
    watchdog_limit = cycle + 60000;
    u_backend.read_latency = 16;

    for (int round = 0; round < 3; round++) begin
      set_traffic_knobs(round == 2 ? 20 : 0, round == 2 ? 20 : 0);

      // read after write, immediate and after B
      line = traffic.make_line(round, 1);
      first = traffic.random_line();
      void'(traffic.write_line(8'd1, line, first, '1));
      void'(traffic.read_line(8'd2, line));
      void'(traffic.read_expect(8'd3, line, first, stream.b_done + 1));
      wait_idle("read after write");

      // write after write, then a sector write
      line = traffic.make_line(round, 2);
      first = traffic.random_line();
      second = traffic.random_line();
      strobe_a = {{16{1'b1}}, 16'd0, {16{1'b1}}, 16'd0};
      void'(traffic.write_line(8'd4, line, first, '1));
      void'(traffic.write_line(8'd5, line, second, '1));
      void'(traffic.write_line(8'd6, line, first, strobe_a));
      expected = apply_strobes(second, first, strobe_a);
      void'(traffic.read_expect(8'd7, line, expected, stream.b_done + 3));
      wait_idle("write after write");

      // two partial writes to one word, then a read
      line = traffic.make_line(round, 3);
      expected = traffic.current_line(line);
      first = traffic.random_line();
      second = traffic.random_line();
      strobe_a = 64'h0000_0000_0000_000F;
      strobe_b = 64'h0000_0000_0000_003C;
      void'(traffic.write_line(8'd8, line, first, strobe_a));
      void'(traffic.write_line(8'd9, line, second, strobe_b));
      void'(traffic.read_line(8'd10, line));
      expected = apply_strobes(apply_strobes(expected, first, strobe_a), second, strobe_b);
      void'(traffic.read_expect(8'd11, line, expected, stream.b_done + 2));
      wait_idle("two partial writes to one word");

      // partial, then full, then a read
      line = traffic.make_line(round, 4);
      expected = traffic.current_line(line);
      first = traffic.random_line();
      second = traffic.random_line();
      strobe_a = 64'h0000_0600_0000_0000;
      void'(traffic.write_line(8'd12, line, first, strobe_a));
      void'(traffic.read_expect(8'd13, line, apply_strobes(expected, first, strobe_a), stream.b_done + 1));
      wait_idle("partial write and its read");
      void'(traffic.write_line(8'd14, line, second, '1));
      void'(traffic.read_expect(8'd15, line, second, stream.b_done + 1));
      wait_idle("partial then full write");

      // a partial write, then a read in the cycle after its B
      line = traffic.make_line(round, 5);
      expected = traffic.current_line(line);
      first = traffic.random_line();
      strobe_a = traffic.partial_strobe();
      set_traffic_knobs(0, 0);
      void'(traffic.write_line(8'd16, line, first, strobe_a));
      void'(traffic.read_expect(8'd17, line, apply_strobes(expected, first, strobe_a), stream.b_done + 1));
      wait_idle("read in the cycle after B");
      if (model.ar_log[model.ar_count - 1].t_ar != model.aw_log[model.aw_count - 1].t_b + 1)
        mismatch("axi_ar", "AR accepted in the cycle after B",
                 $sformatf("AR at cycle %0d, B at cycle %0d", model.ar_log[model.ar_count - 1].t_ar, model.aw_log[model.aw_count - 1].t_b));
    end

    // a partial write under full-rate writes, with a dependent read on another ID
    set_traffic_knobs(0, 0);
    b_base = stream.b_done;
    for (int i = 0; i < 160; i++) begin
      if (i == 40) begin
        line = traffic.make_line(8, 7);
        expected = traffic.current_line(line);
        first = traffic.random_line();
        strobe_a = 64'h0000_0000_00F0_0000;
        partial_index = traffic.write_line(8'd20, line, first, strobe_a);
        void'(traffic.read_expect(8'd21, line, apply_strobes(expected, first, strobe_a), b_base + 41));
      end else begin
        void'(traffic.write_line(8'(i % 4), traffic.make_line(9 + i / 32, i % 32), traffic.random_line(), '1));
      end
    end
    wait_idle("partial write under full-rate writes");
    partial = model.aw_log[partial_index];
    stream_end = 0;
    foreach (model.aw_log[i])
      if (model.aw_log[i].t_wlast > stream_end)
        stream_end = int'(model.aw_log[i].t_wlast);
    $display("order: partial write completed %0d cycles after its last W beat; write stream ended %0d cycles after that",
             partial.t_final - partial.t_wlast, stream_end - partial.t_final);
    if (partial.t_final - partial.t_wlast > 256)
      mismatch("be_cmd", "the final write of a partial write within 256 cycles of its data",
               $sformatf("%0d cycles", partial.t_final - partial.t_wlast));
    if (stream_end <= partial.t_final)
      mismatch("axi_w", "the write stream still running when the partial write completes", "the stream ended first");

    // same-ID reads stay in AXI order while their first bank is busy
    u_backend.bank_forced_low[6] = 1;
    for (int i = 0; i < 8; i++) begin
      void'(traffic.read_line(8'd30, traffic.make_line(12, i == 0 ? 6 : 8 + i)));
      void'(traffic.read_line(8'd31 + 8'(i), traffic.make_line(13, 16 + i)));
    end
    cycles(60);
    u_backend.bank_forced_low[6] = 0;
    wait_idle("same-ID reads");

    // 28 AWs whose data waits for the data of reads issued after them
    index = stream.r_done;
    for (int i = 0; i < 28; i++)
      void'(traffic.write_line(8'd40 + 8'(i % 4), traffic.make_line(14, i), traffic.random_line(), '1, 0, index + 28));
    for (int i = 0; i < 28; i++)
      void'(traffic.read_line(8'd50 + 8'(i % 4), traffic.make_line(15, i), 0, 0, stream.aw_done + 1));
    wait_idle("writes waiting for later reads", 5000);

    queue_full_write_then_read();
    dependent_writes_to_one_line();
    rmw_then_full_write(0);
    rmw_then_full_write(3);
    two_partial_writes_to_one_sector();
    write_after_read_sweep(1);
    write_after_read_sweep(3);
    set_holdoff(3);
    finish_run();
  endtask

  task automatic set_holdoff(int holdoff);
    reg_write(REG_CONFIG, 32'h10 | 32'(holdoff));
  endtask

  function automatic int commands_to(logic [33:0] line, int from, output command_rec_t found[$]);
    found.delete();
    for (int i = from; i < model.cmd_log.size(); i++)
      if (model.cmd_log[i].line == line)
        found.push_back(model.cmd_log[i]);
    return found.size();
  endfunction

  // the bank is held not ready, so that no read leaves the queue
  task automatic fill_queue(int count, output int accepted, output int occupancy);
    logic [31:0] status;
    int first;
    first = model.ar_count;
    u_backend.hold_cmd = 1;
    u_backend.bank_forced_low[31] = 1;
    for (int i = 0; i < count; i++)
      void'(traffic.read_line(8'(60 + i % 4), traffic.make_line(16 + i, 31)));
    cycles(80);
    accepted = model.ar_count - first;
    reg_read(REG_STATUS, status);
    occupancy = int'(status[13:8]);
  endtask

  task automatic release_queue();
    u_backend.hold_cmd = 0;
    u_backend.bank_forced_low[31] = 0;
  endtask

  // write into the last queue entry
  task automatic queue_full_write_then_read();
    logic [33:0] line;
    line_data_t data;
    int depth;
    int accepted;
    int occupancy;
    int b_before;

    set_traffic_knobs(0, 0);
    fill_queue(48, accepted, depth);
    $display("order: %0d reads taken with a held bank, queue occupancy %0d", accepted, depth);
    if (accepted >= 48 || depth < 16 || depth > 32 || depth > accepted)
      mismatch("axi_ar", "AR refused once the queue (16 to 32 entries) is full", $sformatf("%0d accepted, occupancy %0d",
               accepted, depth));

    // full queue, no B
    line = traffic.make_line(18, 7);
    data = traffic.random_line();
    b_before = stream.b_done;
    void'(traffic.write_line(8'd70, line, data, '1));
    void'(traffic.read_expect(8'd71, line, data, stream.b_done + 1));
    cycles(60);
    if (stream.b_done != b_before)
      mismatch("axi_b", "no B while the queue is full", "a B");
    release_queue();
    wait_idle("write into a full queue");

    // one entry left, read after B
    for (int delay = 0; delay < 5; delay++) begin
      fill_queue(depth - 1, accepted, occupancy);
      if (accepted != depth - 1 || occupancy != depth - 1)
        mismatch("axi_ar", $sformatf("%0d reads in the held queue", depth - 1), $sformatf("%0d accepted, occupancy %0d",
                 accepted, occupancy));
      line = traffic.make_line(19, delay);
      data = traffic.random_line();
      b_before = stream.b_done;
      void'(traffic.write_line(8'd70, line, data, '1));
      void'(traffic.read_line(8'd71, line, stream.b_done + 1, 0, 0, delay));
      model.expect_reads[stream.ar_pushed - 1] = data;
      cycles(60);
      if (stream.b_done != b_before + 1)
        mismatch("axi_b", "B of a write that takes the last queue entry", "none");
      release_queue();
      wait_idle($sformatf("read %0d cycles after the B of the last queue entry", delay));
    end
    write_and_reads_in_turn(depth);
  endtask

  // a write and reads wait for a queue full of reads, and the write goes first since a read was inserted last
  task automatic write_and_reads_in_turn(int depth);
    int accepted;
    int occupancy;
    int write_index;
    int read_index;
    fill_queue(depth, accepted, occupancy);
    if (accepted != depth || occupancy != depth)
      mismatch("axi_ar", $sformatf("%0d reads in the held queue", depth), $sformatf("%0d accepted, occupancy %0d", accepted, occupancy));
    write_index = traffic.write_line(8'd73, traffic.make_line(58, 5), traffic.random_line(), '1);
    read_index = traffic.read_line(8'd74, traffic.make_line(58, 1));
    for (int i = 2; i < 5; i++)
      void'(traffic.read_line(8'd74, traffic.make_line(58, i)));
    cycles(60);
    release_queue();
    wait_idle("a write and reads waiting for a full queue");
    if (model.aw_log[write_index].t_final > model.ar_log[read_index].t_cmd)
      mismatch("be_cmd", "the write that waited for a queue of reads ahead of the read that waited with it",
               $sformatf("write at %0d, read at %0d", model.aw_log[write_index].t_final, model.ar_log[read_index].t_cmd));
  endtask

  // writes waiting for a read of their line
  task automatic dependent_writes_to_one_line();
    logic [33:0] line;
    line_data_t old_data;
    line_data_t data;
    int r_base;
    int aw_base;
    int index;
    line = traffic.make_line(17, 3);
    old_data = traffic.current_line(line);
    r_base = stream.r_done;
    aw_base = stream.aw_pushed;
    for (int i = 0; i < 6; i++) begin
      data = traffic.random_line();
      void'(traffic.write_line(8'd72 + 8'(i), line, data, i == 5 ? 64'h0000_0000_00FF_0000 : '1, 0, r_base + 1));
    end
    index = traffic.read_line(8'd78, line, 0, 0, aw_base + 4);
    model.expect_reads[index] = old_data;
    wait_idle("writes to one line waiting for a read of it", 3000);
    void'(traffic.read_expect(8'd78, line, traffic.current_line(line)));
    wait_idle("read after the dependent writes");
  endtask

  // partial then full write, old line late
  task automatic rmw_then_full_write(int holdoff);
    logic [33:0] line;
    line_data_t partial_data;
    line_data_t full_data;
    command_rec_t found[$];
    int from;
    set_holdoff(holdoff);
    set_traffic_knobs(0, 0);
    u_backend.rmw_latency = 20;
    line = traffic.make_line(24, holdoff);
    partial_data = traffic.random_line();
    full_data = traffic.random_line();
    from = model.cmd_log.size();
    void'(traffic.write_line(8'd80, line, partial_data, 64'h0000_0000_0000_0010));
    void'(traffic.write_line(8'd81, line, full_data, '1));
    void'(traffic.read_expect(8'd82, line, full_data, stream.b_done + 2));
    wait_idle($sformatf("partial then full write at hold-off %0d", holdoff));
    u_backend.rmw_latency = 0;
    if (commands_to(line, from, found) != 4 || found[0].write || !found[0].tag[7] || !found[1].write
        || found[1].tag != {1'b0, found[0].tag[6:0]} || found[1].mask != 4'b1111 || !found[2].write
        || found[2].mask != 4'b1111 || found[3].write)
      mismatch("be_cmd", $sformatf("RMW read, merged write, full write and read of line 0x%09h at hold-off %0d", line, holdoff),
               describe_commands(found));
  endtask

  function automatic string describe_commands(command_rec_t found[$]);
    string text;
    text = $sformatf("%0d commands:", found.size());
    foreach (found[i])
      text = {text, $sformatf(" %s tag 0x%02h mask %b at %0d,", choose(found[i].write, "write", "read"), found[i].tag,
              found[i].mask, found[i].time_accepted)};
    return text;
  endfunction

  task automatic two_partial_writes_to_one_sector();
    logic [33:0] line;
    line_data_t expected;
    line_data_t first;
    line_data_t second;
    line = traffic.make_line(24, 9);
    expected = traffic.current_line(line);
    first = traffic.random_line();
    second = traffic.random_line();
    void'(traffic.write_line(8'd83, line, first, 64'h0000_0000_0000_0002));
    void'(traffic.write_line(8'd84, line, second, 64'h0000_0000_0000_0100));
    expected = apply_strobes(apply_strobes(expected, first, 64'h2), second, 64'h100);
    void'(traffic.read_expect(8'd85, line, expected, stream.b_done + 2));
    wait_idle("two partial writes to one sector");
  endtask

  // write inserted behind a granted read
  task automatic write_after_read_sweep(int holdoff);
    logic [33:0] line;
    int write_index;
    int read_index;
    write_rec write;
    read_rec read;
    set_holdoff(holdoff);
    set_traffic_knobs(0, 0);
    for (int hold = 0; hold < 13; hold++) begin
      line = traffic.make_line(25 + holdoff, hold);
      write_index = traffic.write_line(8'd86, line, traffic.random_line(), '1, hold);
      read_index = traffic.read_line(8'd87, line, 0, 0, write_index + 1);
      wait_idle($sformatf("write %0d cycles after its AW, behind a read", hold), 400);
      write = model.aw_log[write_index];
      read = model.ar_log[read_index];
      // the read is in the queue two edges after its AR, so a write completed later must follow it
      if (write.t_wlast >= read.t_ar + 2 && read.t_cmd > write.t_final)
        mismatch("be_cmd", $sformatf("the read of line 0x%09h (AR at %0d) before the write inserted after it (last W at %0d)",
                 line, read.t_ar, write.t_wlast), $sformatf("write at %0d, read at %0d", write.t_final, read.t_cmd));
    end
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int reads;
    int lines;
    int commands;
    int from;
    watchdog_limit = cycle + 80000;

    // random stalls everywhere, with line and ID collisions
    set_traffic_knobs(30, 40);
    u_backend.bank_random = 30;
    u_backend.bank_busy = 4;
    u_backend.read_latency = 10;
    traffic.random_traffic(600, 40, 15, 4, 4, 10);
    wait_idle("random back-pressure");
    set_traffic_knobs(0, 0);
    u_backend.bank_random = 0;

    // each channel held off for 150 cycles in mid-traffic
    for (int channel = 0; channel < 8; channel++) begin
      traffic.random_traffic(60, 50, 10, 8, 8);
      cycles(20);
      case (channel)
        0: u_axi.hold_aw = 1;
        1: u_axi.hold_w = 1;
        2: u_axi.hold_b = 1;
        3: u_axi.hold_ar = 1;
        4: u_axi.hold_r = 1;
        5: u_backend.hold_cmd = 1;
        6: u_backend.hold_w = 1;
        default: u_backend.hold_r = 1;
      endcase
      cycles(150);
      u_axi.hold_aw = 0;
      u_axi.hold_w = 0;
      u_axi.hold_b = 0;
      u_axi.hold_ar = 0;
      u_axi.hold_r = 0;
      u_backend.hold_cmd = 0;
      u_backend.hold_w = 0;
      u_backend.hold_r = 0;
      wait_idle($sformatf("hold-off of channel %0d", channel));
    end

    // read credit exhausted while the back end holds its data
    from = model.cmd_log.size();
    u_backend.hold_r = 1;
    for (int i = 0; i < 40; i++)
      void'(traffic.read_line(8'(i), traffic.make_line(21, i % 32)));
    cycles(200);
    if (model.read_cmds - model.ber_lines != 32)
      mismatch("be_cmd", "32 reads ahead of their data while be_r is held", $sformatf("%0d", model.read_cmds - model.ber_lines));
    reg_read(REG_STATUS, status);
    if (status[13:8] != 6'd8)
      mismatch("STATUS", "queue occupancy 8 with 8 reads waiting for read credit", $sformatf("%0d", status[13:8]));
    u_backend.hold_r = 0;
    wait_idle("read credit");
    $display("backpressure: read-buffer lines up to %0d in use with be_r held", highest_line(from, 0));
    $display("backpressure: at most %0d write and %0d read commands ahead of their data", model.write_outstanding_max,
             model.read_outstanding_max);
    if (model.read_outstanding_max != 32)
      mismatch("be_cmd", "a read credit of 32", $sformatf("%0d", model.read_outstanding_max));

    // read credit with R held
    from = model.cmd_log.size();
    reads = model.read_cmds;
    lines = model.r_lines;
    u_axi.hold_r = 1;
    for (int i = 0; i < 40; i++)
      void'(traffic.read_line(8'(i), traffic.make_line(30, i % 32)));
    cycles(100);
    commands = model.read_cmds;
    cycles(100);
    $display("backpressure: %0d read commands, %0d lines on R with axi_rready low", model.read_cmds - reads, model.r_lines - lines);
    if (model.read_cmds - reads < READ_CREDIT || model.read_cmds - reads >= 40 || model.read_cmds != commands
        || model.r_lines != lines)
      mismatch("be_cmd", $sformatf("%0d or a few more reads, then none, while axi_rready is low", READ_CREDIT),
               $sformatf("%0d reads, %0d in the last 100 cycles", model.read_cmds - reads, model.read_cmds - commands));
    u_axi.hold_r = 0;
    wait_idle("read credit with R held");
    $display("backpressure: read-buffer lines up to %0d in use with axi_rready low", highest_line(from, 0));

    single_requests(3);
    single_requests(0);
    bank_holdoff(1);
    bank_holdoff(3);

    // write-data credit
    write_credit_case(20, 32);
    set_holdoff(0);
    write_credit_case(12, 2);
    set_holdoff(3);

    b_fifo_full();
    write_lines_in_flight();
    finish_run();
  endtask

  // every sector mask, with be_w held and then be_r held too
  task automatic write_lines_in_flight();
    int from;
    int highest;
    line_strobe_t strobe;
    from = model.cmd_log.size();
    for (int round = 0; round < 2; round++) begin
      u_backend.hold_w = 1;
      u_backend.hold_r = round == 1;
      for (int i = 0; i < 60; i++) begin
        strobe = '0;
        for (int s = 0; s < 4; s++)
          if ((i % 15 + 1) & (1 << s))
            strobe[16*s +: 16] = '1;
        if (round == 1 && i % 3 == 0)
          strobe[16 * (i % 4) +: 16] = 16'h0F0F;
        void'(traffic.write_line(8'(i % 8), traffic.make_line(44 + i / 32, i % 32), traffic.random_line(), strobe));
      end
      cycles(400);
      u_backend.hold_w = 0;
      u_backend.hold_r = 0;
      wait_idle("write-buffer lines in flight");
    end
    highest = highest_line(from, 1);
    $display("backpressure: write-buffer lines up to %0d in use with be_w held", highest);
  endtask

  // highest buffer line in the tags of the commands logged since from
  function automatic int highest_line(int from, bit write);
    int highest;
    highest = -1;
    for (int i = from; i < model.cmd_log.size(); i++)
      if (model.cmd_log[i].write == write && int'(model.cmd_log[i].tag[6:0]) > highest)
        highest = int'(model.cmd_log[i].tag[6:0]);
    return highest;
  endfunction

  // one command per request
  task automatic single_requests(int holdoff);
    int commands;
    int reads;
    set_holdoff(holdoff);
    for (int round = 0; round < 5; round++) begin
      commands = model.cmd_count;
      reads = model.read_cmds;
      if (round == 1)
        u_backend.hold_cmd = 1;
      case (round)
        0, 1: void'(traffic.read_line(8'd3, traffic.make_line(22 + holdoff, round)));
        2: void'(traffic.write_line(8'd3, traffic.make_line(22 + holdoff, round), traffic.random_line(), '1));
        3: void'(traffic.write_line(8'd3, traffic.make_line(22 + holdoff, round), traffic.random_line(), 64'h00FF_0000_0000_0000));
        default: void'(traffic.write_line(8'd3, traffic.make_line(22 + holdoff, round), traffic.random_line(),
                                          64'h0000_FFFF_0000_0000));
      endcase
      cycles(30);
      u_backend.hold_cmd = 0;
      cycles(150);
      wait_idle("single request");
      if (model.cmd_count - commands != (round == 3 ? 2 : 1) || model.read_cmds - reads != (round < 2 || round == 3 ? 1 : 0))
        mismatch("be_cmd", $sformatf("%0d command(s) for a single %s at hold-off %0d", round == 3 ? 2 : 1,
                 choose(round < 2, "read", "write"), holdoff), $sformatf("%0d", model.cmd_count - commands));
    end
  endtask

  // bank hold-off
  task automatic bank_holdoff(int holdoff);
    logic [33:0] first;
    logic [33:0] second;
    set_holdoff(holdoff);
    model.holdoff_check = holdoff;
    for (int pair = 0; pair < 4; pair++) begin
      first = traffic.make_line(26, 10 + pair);
      second = traffic.make_line(27, 10 + pair);
      case (pair)
        0: begin
          void'(traffic.write_line(8'd4, first, traffic.random_line(), '1));
          void'(traffic.write_line(8'd4, second, traffic.random_line(), 64'h0000_0000_0000_00F0));
        end
        1: begin
          void'(traffic.read_line(8'd4, first));
          void'(traffic.read_line(8'd5, second));
        end
        2: begin
          void'(traffic.write_line(8'd4, first, traffic.random_line(), '1));
          void'(traffic.read_line(8'd5, second));
        end
        default: begin
          void'(traffic.write_line(8'd4, first, traffic.random_line(), 64'h0F00_0000_0000_0000));
          void'(traffic.write_line(8'd4, second, traffic.random_line(), '1));
        end
      endcase
      wait_idle($sformatf("two lines of one bank at hold-off %0d", holdoff));
    end
    model.holdoff_check = -1;
  endtask

  // credit with be_w held, then line by line
  task automatic write_credit_case(int writes, int banks);
    int lines_before;
    u_backend.hold_w = 1;
    lines_before = model.bew_lines;
    for (int i = 0; i < writes; i++)
      void'(traffic.write_line(8'(i), traffic.make_line(40 + i / banks, (i % banks) * (32 / banks)), traffic.random_line(), '1));
    cycles(200);
    if (model.write_cmds - model.bew_lines != WRITE_CREDIT)
      mismatch("be_cmd", $sformatf("%0d write commands ahead of their data while be_wready is low", WRITE_CREDIT),
               $sformatf("%0d", model.write_cmds - model.bew_lines));
    for (int line = 0; line < 3; line++) begin
      u_backend.w_beats_allowed = 2;
      u_backend.hold_w = 0;
      cycles(40);
      if (model.bew_lines != lines_before + line + 1 || model.write_cmds - model.bew_lines != WRITE_CREDIT)
        mismatch("be_cmd", $sformatf("one more write command for line %0d of data accepted, %0d ahead", line + 1, WRITE_CREDIT),
                 $sformatf("%0d lines accepted, %0d commands ahead", model.bew_lines - lines_before, model.write_cmds - model.bew_lines));
    end
    u_backend.w_beats_allowed = -1;
    wait_idle("write credit");
  endtask

  // B FIFO full
  task automatic b_fifo_full();
    int aw_before;
    int accepted;
    u_axi.hold_b = 1;
    aw_before = model.aw_count;
    for (int i = 0; i < 200; i++)
      void'(traffic.write_line(8'(i % 16), traffic.make_line(28 + i / 32, i % 32), traffic.random_line(), '1));
    cycles(600);
    accepted = model.aw_count - aw_before;
    cycles(100);
    $display("backpressure: %0d of 200 writes accepted with axi_bready low", accepted);
    if (accepted >= 200 || model.aw_count - aw_before != accepted || axi_awready !== 1'b0)
      mismatch("axi_awready", "low once the B FIFO is full", $sformatf("%0d writes accepted, %0d more in 100 cycles",
               accepted, model.aw_count - aw_before - accepted));
    u_axi.hold_b = 0;
    wait_idle("B FIFO full");
    if (stream.b_done != stream.aw_done)
      mismatch("axi_b", "every B after axi_bready rises", $sformatf("%0d of %0d", stream.b_done, stream.aw_done));
  endtask

  task automatic test_ecc();
    logic [33:0] lines[20];
    line_data_t data[20];
    line_data_t rearm_data[2];
    logic [31:0] value;
    int fired;
    watchdog_limit = cycle + 60000;
    u_backend.read_latency = 12;

    for (int i = 0; i < 20; i++) begin
      lines[i] = traffic.make_line(i == 0 ? 0 : (i < 16 ? 1 : 2), 2 * (i % 16));
      data[i] = traffic.random_line();
      void'(traffic.write_line(8'd1, lines[i], data[i], '1));
    end
    wait_idle("ecc setup");
    check_ecc_state("setup");

    // read-path single errors in a data bit and in c7, then a flag clear
    corrupt_line(lines[0], 3, 64'd1 << 17, 8'h00);
    void'(traffic.read_expect(8'd2, lines[0], data[0]));
    wait_idle("read-path CE");
    check_ecc_state("read-path CE in a data bit");
    corrupt_line(lines[1], 6, 64'd0, 8'h80);
    void'(traffic.read_expect(8'd2, lines[1], data[1]));
    wait_idle("read-path CE in c7");
    check_ecc_state("read-path CE in c7");
    reg_write(REG_FAULT_CLEAR, 32'h2);
    check_ecc_state("CE flag clear");

    // read-path double error, then a CE that must not replace the logged UE
    corrupt_line(lines[2], 5, (64'd1 << 0) | (64'd1 << 40), 8'h00);
    void'(traffic.read_expect(8'd2, lines[2], data[2]));
    wait_idle("read-path UE");
    check_ecc_state("read-path UE");
    corrupt_line(lines[3], 1, 64'd1 << 63, 8'h00);
    void'(traffic.read_expect(8'd2, lines[3], data[3]));
    wait_idle("CE after UE");
    check_ecc_state("CE after a logged UE");
    reg_write(REG_FAULT_CLEAR, 32'h4);
    corrupt_line(lines[4], 0, 64'd1 << 8, 8'h00);
    void'(traffic.read_expect(8'd2, lines[4], data[4]));
    wait_idle("CE after UE clear");
    check_ecc_state("CE after the UE clear");

    // three flips whose syndrome lies beyond the codeword
    corrupt_line(lines[5], 2, (64'd1 << 0) | (64'd1 << 4) | (64'd1 << 57), 8'h00);
    void'(traffic.read_line(8'd2, lines[5]));
    wait_idle("read-path UE beyond the codeword");
    check_ecc_state("triple error");

    // merge with a corrected old word that is kept in part
    corrupt_line(lines[6], 2, 64'd1 << 5, 8'h00);
    merge_case("merge with a corrected old word", lines[6], data[6], 64'h0000_0000_000F_0000, 1);

    // an uncorrectable old word kept in part is poisoned
    corrupt_line(lines[7], 4, (64'd1 << 10) | (64'd1 << 20), 8'h00);
    merge_case("merge with an uncorrectable old word", lines[7], data[7], 64'h0000_00F0_0000_0000, 0);

    // an uncorrectable old word replaced whole takes the new data
    corrupt_line(lines[8], 5, (64'd1 << 1) | (64'd1 << 2), 8'h00);
    merge_case("merge with an uncorrectable old word replaced whole", lines[8], data[8], 64'h0003_FF00_0000_0000, 1);

    // merge with one and with two flips in the new data
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd1 << 2) | (32'd9 << 8));
    model.arm_injection(4'd1, 6'd9, 0);
    merge_case("merge with a corrected new word", lines[9], data[9], 64'h0000_0000_0000_0C00, 1);
    reg_expect(REG_INJECT_ECC, 32'h0, 32'h1);

    reg_write(REG_INJECT_ECC, 32'h3 | (32'd3 << 2) | (32'd10 << 8));
    model.arm_injection(4'd3, 6'd10, 1);
    merge_case("merge with an uncorrectable new word", lines[10], data[10], 64'h0000_0000_0300_0000, 0);

    // merge with one and with two flips in the strobe word
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd8 << 2) | (32'd20 << 8));
    model.arm_injection(4'd8, 6'd20, 0);
    merge_case("merge with a corrected strobe word", lines[11], data[11], 64'h0000_0000_000F_0000, 1);

    reg_write(REG_INJECT_ECC, 32'h3 | (32'd8 << 2) | (32'd33 << 8));
    model.arm_injection(4'd8, 6'd33, 1);
    merge_case("merge with an uncorrectable strobe word", lines[12], data[12], 64'h0000_0001_0000_0000, 0);

    // a check-bit flip and a double data flip on full writes reach the back end and are found on read
    reg_write(REG_FAULT_CLEAR, 32'h6);
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd9 << 2) | (32'd26 << 8));
    model.arm_injection(4'd9, 6'd26, 0);
    void'(traffic.write_line(8'd3, lines[13], data[13], '1));
    void'(traffic.read_expect(8'd4, lines[13], data[13], stream.b_done + 1));
    wait_idle("check macro flip");
    check_ecc_state("write with a check-bit flip");

    reg_write(REG_INJECT_ECC, 32'h3 | (32'd7 << 2) | (32'd63 << 8));
    model.arm_injection(4'd7, 6'd63, 1);
    void'(traffic.write_line(8'd3, lines[14], data[14], '1));
    void'(traffic.read_line(8'd4, lines[14], stream.b_done + 1));
    wait_idle("data macro double flip");
    check_ecc_state("write with a double data flip");
    reg_expect(REG_INJECT_ECC, 32'h0, 32'h1);

    // re-armed while the fired line still waits for its second beat
    reg_write(REG_FAULT_CLEAR, 32'h6);
    for (int i = 0; i < 2; i++)
      rearm_data[i] = traffic.random_line();
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd5 << 2) | (32'd12 << 8));
    model.arm_injection(4'd5, 6'd12, 0);
    fired = model.inject_fired;
    void'(traffic.write_line(8'd3, traffic.make_line(3, 5), rearm_data[0], '1));
    stream.w[stream.w.size() - 1].hold = 400;
    while (model.inject_fired == fired)
      @(negedge clk);
    reg_expect(REG_INJECT_ECC, 32'h0, 32'h1);
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd2 << 2) | (32'd40 << 8));
    model.arm_injection(4'd2, 6'd40, 0);
    if (model.w_pending.size() == 0)
      mismatch("axi_w", "the second beat of the fired line still held at the re-arm", "already accepted");
    void'(traffic.write_line(8'd3, traffic.make_line(3, 6), rearm_data[1], '1));
    wait_idle("re-arm before the second beat");
    reg_expect(REG_INJECT_ECC, 32'h0, 32'h1);
    for (int i = 0; i < 2; i++) begin
      void'(traffic.read_expect(8'd4, traffic.make_line(3, 5 + i), rearm_data[i]));
      wait_idle("read back of a re-armed injection");
    end
    check_ecc_state("injection re-armed before the second beat");

    // two CEs in one beat
    corrupt_line(lines[15], 2, 64'd1 << 40, 8'h00);
    corrupt_line(lines[15], 1, 64'd1 << 3, 8'h00);
    void'(traffic.read_expect(8'd2, lines[15], data[15]));
    wait_idle("two read-path CEs in one beat");
    check_ecc_state("two corrected words in one beat");

    // unused source words
    corrupt_line(lines[16], 4, 64'd1 << 12, 8'h00);
    merge_case("merge with a corrected old word replaced whole", lines[16], data[16], 64'h0000_03FF_0000_0000, 1);

    reg_write(REG_INJECT_ECC, 32'h1 | (32'd6 << 2) | (32'd44 << 8));
    model.arm_injection(4'd6, 6'd44, 0);
    merge_case("merge with a corrected new word that has no strobes", lines[17], data[17], 64'h0000_0000_0000_0030, 1);

    reg_write(REG_INJECT_ECC, 32'h3 | (32'd0 << 2) | (32'd17 << 8));
    model.arm_injection(4'd0, 6'd17, 1);
    merge_case("merge with an uncorrectable new word that has no strobes", lines[18], data[18], 64'h0000_0000_0000_F000, 1);

    // two CEs in one merge
    corrupt_line(lines[19], 2, 64'd1 << 33, 8'h00);
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd5 << 2) | (32'd2 << 8));
    model.arm_injection(4'd5, 6'd2, 0);
    merge_case("merge with a corrected old and a corrected new word", lines[19], data[19], 64'h0000_0000_0F00_0000, 1);

    // events on lines of opposite address bits
    for (int i = 0; i < 2; i++) begin
      logic [33:0] line;
      line = i == 0 ? 34'h2_AAAA_AAAA : 34'h1_5555_5555;
      void'(traffic.write_line(8'd1, line, data[i], '1));
      wait_idle("line of opposite address bits");
      corrupt_line(line, 7 * i, 64'd1 << (11 + 40 * i), 8'h00);
      void'(traffic.read_expect(8'd2, line, data[i]));
      wait_idle("read-path CE at an address pattern");
      check_ecc_state($sformatf("read-path CE at line 0x%09h", line));
      merge_case($sformatf("merge CE at line 0x%09h", line), line, data[i], 64'h0000_0000_0000_0001 << (24 * i + 17), 1);
    end

    // read-only log registers
    reg_write(REG_ECC_CE_COUNT, 32'h0);
    reg_write(REG_ECC_UE_COUNT, 32'h0);
    reg_write(REG_ERR_ADDR_LO, 32'h0);
    reg_write(REG_ERR_INFO, 32'h0);
    check_ecc_state("writes to read-only registers");

    // flags clear, counters stay
    reg_write(REG_FAULT_CLEAR, 32'h6);
    check_ecc_state("clear of both flags");
    reg_read(REG_ECC_CE_COUNT, value);
    $display("ecc: %0d corrected and %0d uncorrectable events counted", value, model.ue_count);
    finish_run();
  endtask

  // a partial write, its events checked before and after the read back
  task automatic merge_case(string what, logic [33:0] line, line_data_t old_data, line_strobe_t strobe, bit clean);
    line_data_t merged;
    reg_write(REG_FAULT_CLEAR, 32'h6);
    merged = traffic.random_line();
    void'(traffic.write_line(8'd3, line, merged, strobe));
    wait_idle(what);
    check_ecc_state(what);
    if (clean)
      void'(traffic.read_expect(8'd4, line, apply_strobes(old_data, merged, strobe)));
    else
      void'(traffic.read_line(8'd4, line));
    wait_idle({what, ", read back"});
    check_ecc_state({what, ", read back"});
  endtask

  task automatic measure_alarm(bit target, int bit_index, bit check_sticky);
    int index;
    longint divergent;
    int waited;
    reg_write(REG_INJECT_LOCK, 32'h1 | (32'(target) << 2) | (32'(bit_index) << 4));
    reg_expect(REG_INJECT_LOCK, 32'h1 | (32'(target) << 2) | (32'(bit_index) << 4));
    lockstep_rise = -1;
    index = traffic.read_line(8'd5, traffic.make_line(3, bit_index % 32));
    waited = 0;
    while (lockstep_rise < 0) begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        mismatch("fault_lockstep", $sformatf("an alarm after INJECT_LOCK target %0d bit %0d", target, bit_index), "none in 200 cycles");
    end
    divergent = model.ar_log[index].t_ar + 2 + (target ? 1 : 2);
    $display("lockstep: target %0d bit %0d, AR at edge %0d, first divergent state at edge %0d, fault_lockstep at edge %0d",
             target, bit_index, model.ar_log[index].t_ar, divergent, lockstep_rise);
    $display("FIGURE alarm_cycles %0d", lockstep_rise - divergent);
    if (lockstep_rise < divergent)
      mismatch("fault_lockstep", $sformatf("high after the first divergent state at edge %0d", divergent),
               $sformatf("high at edge %0d", lockstep_rise));
    wait_idle("read with lockstep injection");
    reg_expect(REG_INJECT_LOCK, 32'h0, 32'h1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    if (check_sticky) begin
      reg_write(REG_FAULT_CLEAR, 32'hFFFF_FFFF);
      cycles(50);
      reg_expect(REG_STATUS, 32'h1, 32'h1);
    end
    if (fault_lockstep !== 1'b1)
      mismatch("fault_lockstep", "high until a core reset", $sformatf("%b", fault_lockstep));
    core_reset_quiet();
    if (fault_lockstep !== 1'b0)
      mismatch("fault_lockstep", "low after a core reset", $sformatf("%b", fault_lockstep));
    reg_expect(REG_STATUS, 32'h0, 32'h1);
  endtask

  task automatic test_lockstep();
    watchdog_limit = cycle + 40000;
    u_backend.read_latency = 12;
    traffic.random_traffic(40, 50, 10, 4, 4);
    wait_idle("lockstep setup");

    measure_alarm(0, 30, 1);
    measure_alarm(0, 33, 0);
    measure_alarm(1, 0, 0);
    measure_alarm(1, 37, 1);
    measure_alarm(1, 55, 0);

    // a held read with its ID flipped for the checker differs only in static state
    begin
      int index;
      longint divergent;
      u_backend.bank_forced_low[12] = 1;
      reg_write(REG_INJECT_LOCK, 32'h1 | (32'd45 << 4));
      lockstep_rise = -1;
      index = traffic.read_line(8'd5, traffic.make_line(3, 12));
      cycles(60);
      divergent = model.ar_log[index].t_ar + 4;
      $display("lockstep: ID flip on a read held by its bank, AR at edge %0d, first divergent state at edge %0d, fault_lockstep at edge %0d",
               model.ar_log[index].t_ar, divergent, lockstep_rise);
      if (lockstep_rise < 0 || lockstep_rise > divergent + 6)
        mismatch("fault_lockstep", $sformatf("high within 6 edges of edge %0d while the read waits for its bank", divergent),
                 lockstep_rise < 0 ? "none in 60 cycles" : $sformatf("high at edge %0d", lockstep_rise));
      else
        $display("FIGURE alarm_cycles %0d", lockstep_rise - divergent);
      u_backend.bank_forced_low[12] = 0;
      wait_idle("read held by its bank");
      core_reset_quiet();
    end

    // injections during a write stream leave the memory equal to the model
    for (int target = 0; target < 2; target++) begin
      lockstep_rise = -1;
      reg_write(REG_INJECT_LOCK, 32'h1 | (32'(target) << 2) | (32'(target ? 20 : 30) << 4));
      for (int i = 0; i < 90; i++) begin
        logic [33:0] line;
        line = traffic.make_line(4 + i / 32, i % 32);
        void'(traffic.write_line(8'(i % 8), line, traffic.random_line(), (i % 9 == 4) ? traffic.partial_strobe() : '1));
      end
      traffic.random_traffic(60, 60, 10, 6, 8);
      wait_idle("write stream with injection");
      if (lockstep_rise < 0)
        mismatch("fault_lockstep", "an alarm during the write stream", "none");
      check_memory($sformatf("write stream with injection target %0d", target));
      core_reset_quiet();
    end
    finish_run();
  endtask

  task automatic wait_bist_done(string what);
    int waited;
    waited = 0;
    while (bist_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 6000)
        mismatch("bist_done", $sformatf("done within 6000 cycles (%s)", what), "still low");
    end
  endtask

  // the march and the scheduler pattern are fixed and the back-end link is held, so every run takes the same time
  localparam int BIST_RUN_CYCLES = 1833;

  task automatic bist_figure(longint effect_bound, string what);
    logic [31:0] cycles_value;
    reg_read(REG_BIST_CYCLES, cycles_value);
    $display("mbist %s: start took effect no earlier than edge %0d, bist_done set at edge %0d, BIST_CYCLES %0d", what,
             effect_bound, bist_done_rise, cycles_value[11:0]);
    $display("FIGURE bist_cycles %0d", bist_done_rise - effect_bound);
    if (cycles_value[11:0] > bist_done_rise - effect_bound + 1 || cycles_value[11:0] < 1280)
      mismatch("BIST_CYCLES", $sformatf("1280 to %0d cycles", bist_done_rise - effect_bound + 1), $sformatf("%0d", cycles_value[11:0]));
    if (cycles_value[31:12] != 0 || cycles_value[11:0] != 12'(BIST_RUN_CYCLES))
      mismatch("BIST_CYCLES", $sformatf("%0d, the length of every run (%s)", BIST_RUN_CYCLES, what), $sformatf("0x%08h", cycles_value));
  endtask

  // the first core edge after the AHB address phase of a request
  function automatic longint edge_after(real when);
    return cycle - longint'($floor(($realtime - when) / clk_period));
  endfunction

  task automatic test_mbist();
    logic [31:0] status;
    logic [33:0] lines[6];
    line_data_t data[6];
    int held;
    int ticket;
    int waited;
    real start_time;
    longint start_edge;
    longint effect_bound;
    longint accepted_before;
    watchdog_limit = cycle + 60000;
    u_backend.read_latency = 12;

    for (int i = 0; i < 6; i++) begin
      lines[i] = traffic.make_line(2, 3 * i);
      data[i] = traffic.random_line();
    end
    for (int i = 0; i < 4; i++)
      void'(traffic.write_line(8'd1, lines[i], data[i], '1));
    wait_idle("mbist setup");

    // start during traffic, with an accepted AW whose data is held back 20 cycles
    held = traffic.write_line(8'd2, lines[4], data[4], '1, 20);
    void'(traffic.read_expect(8'd3, lines[0], data[0]));
    while (model.aw_count <= held)
      @(negedge clk);
    cycles(1);
    ticket = u_ahb.push(1, REG_BIST_CTRL, 32'h1, 3'd2);
    waited = 0;
    while (!u_ahb.finished(ticket)) begin
      @(negedge hclk);
      if (++waited > 100)
        stall_fail("BIST start");
    end
    if (u_ahb.response_of(ticket) != 0)
      mismatch("ahb", "OKAY on the BIST start", "ERROR");
    start_time = u_ahb.address_time_of(ticket);
    accepted_before = address_handshakes;
    if (model.w_pending.size() == 0)
      mismatch("axi_w", "the held W beats still waiting when the start is accepted", "none waiting");
    reg_read(REG_BIST_STATUS, status);
    if (status[1:0] == 2'b00 || status[2])
      mismatch("BIST_STATUS", "pending or busy after an accepted start", $sformatf("0x%08h", status));
    reg_write(REG_BIST_CTRL, 32'h1, 1);
    void'(traffic.write_line(8'd2, lines[5], data[5], '1));
    void'(traffic.read_expect(8'd3, lines[4], data[4]));
    cycles(400);
    reg_expect(REG_BIST_STATUS, 32'h2, 32'h7);
    reg_write(REG_BIST_CTRL, 32'h1, 1);
    wait_bist_done("clean run during traffic");
    if (address_handshakes != accepted_before)
      mismatch("axi_aw/axi_ar", "no new AW or AR between an accepted BIST start and bist_done",
               $sformatf("%0d accepted", address_handshakes - accepted_before));
    start_edge = edge_after(start_time);
    effect_bound = last_response_cycle > start_edge ? last_response_cycle : start_edge;
    $display("mbist: start address phase before edge %0d, last B or R of the traffic at edge %0d", start_edge, last_response_cycle);
    bist_figure(effect_bound, "during traffic");
    if (bist_fail !== 1'b0)
      mismatch("bist_fail", "0 on a clean run", $sformatf("%b", bist_fail));
    reg_expect(REG_BIST_STATUS, 32'h4);
    reg_expect(REG_BIST_RESULT, 32'h0);
    reg_expect(REG_STATUS, 32'h20, 32'h78);
    wait_idle("traffic after BIST");
    for (int i = 0; i < 6; i++)
      void'(traffic.read_expect(8'd4, lines[i], data[i]));
    wait_idle("read back after BIST");
    if (bist_done !== 1'b1)
      mismatch("bist_done", "high until the next start or a core reset", "low");

    // refused while the lockstep alarm is set
    reg_write(REG_INJECT_LOCK, 32'h1 | (32'd1 << 2) | (32'd5 << 4));
    lockstep_rise = -1;
    void'(traffic.read_line(8'd5, lines[1]));
    wait_idle("read with injection");
    if (fault_lockstep !== 1'b1)
      mismatch("fault_lockstep", "an alarm after the injection", "none");
    reg_write(REG_BIST_CTRL, 32'h1, 1);
    cycles(20);
    reg_expect(REG_BIST_STATUS, 32'h4);
    if (bist_done !== 1'b1)
      mismatch("bist_done", "unchanged by a refused start", "low");

    // logs read, core reset, BIST passes
    reg_expect(REG_STATUS, 32'h21, 32'h61);
    core_reset_quiet();
    if (bist_done !== 1'b0 || fault_lockstep !== 1'b0)
      mismatch("bist_done/fault_lockstep", "low after a core reset", $sformatf("%b %b", bist_done, fault_lockstep));
    ticket = u_ahb.push(1, REG_BIST_CTRL, 32'h1, 3'd2);
    while (!u_ahb.finished(ticket))
      @(negedge hclk);
    if (u_ahb.response_of(ticket) != 0)
      mismatch("ahb", "OKAY on the BIST start after a core reset", "ERROR");
    start_time = u_ahb.address_time_of(ticket);
    wait_bist_done("after alarm and core reset");
    bist_figure(edge_after(start_time), "after alarm and core reset");
    reg_expect(REG_BIST_STATUS, 32'h4);
    reg_expect(REG_BIST_RESULT, 32'h0);
    if (bist_fail !== 1'b0)
      mismatch("bist_fail", "0 after a soft alarm and a core reset", $sformatf("%b", bist_fail));

    // a persistent injection stands for a hard fault in the checker's inputs
    reg_write(REG_INJECT_LOCK, 32'h2 | (32'd0 << 2) | (32'd30 << 4));
    ticket = u_ahb.push(1, REG_BIST_CTRL, 32'h1, 3'd2);
    while (!u_ahb.finished(ticket))
      @(negedge hclk);
    if (u_ahb.response_of(ticket) != 0)
      mismatch("ahb", "OKAY on the BIST start with a persistent injection", "ERROR");
    start_time = u_ahb.address_time_of(ticket);
    cycles(10);
    if (bist_done !== 1'b0)
      mismatch("bist_done", "low after an accepted start", "high");
    wait_bist_done("persistent injection");
    // the copies still differ after a failed pattern, so the alarm may rise once the run ends
    if (fault_lockstep !== 1'b0)
      mismatch("fault_lockstep", "low until bist_done", $sformatf("%b", fault_lockstep));
    bist_figure(edge_after(start_time), "with a persistent injection");
    reg_expect(REG_BIST_RESULT, 32'h0008_0000);
    reg_expect(REG_BIST_STATUS, 32'hC);
    if (bist_fail !== 1'b1)
      mismatch("bist_fail", "1 with the scheduler pattern failing", $sformatf("%b", bist_fail));
    reg_write(REG_INJECT_LOCK, 32'h0);
    core_reset_quiet();

    // one output bit stuck at 0 in every macro fails each collar's compare
    fakeram7_faults::stuck_bit = 37;
    fakeram7_faults::stuck_value = 1'b0;
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done("stuck macro output bit");
    reg_expect(REG_BIST_RESULT, 32'h0007_FFFF);
    reg_expect(REG_BIST_STATUS, 32'hC);
    if (bist_fail !== 1'b1)
      mismatch("bist_fail", "1 with a stuck macro output bit", $sformatf("%b", bist_fail));
    fakeram7_faults::stuck_bit = -1;
    core_reset_quiet();

    void'(traffic.read_expect(8'd6, lines[2], data[2]));
    finish_run();
  endtask

  // a run started straight after reset finds nothing
  task automatic test_bist();
    watchdog_limit = cycle + 6000;
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done("start after reset");
    reg_expect(REG_BIST_RESULT, 32'h0);
    finish_run();
  endtask

  // the lockstep steps of the start-up self-test in the integration notes
  task automatic test_startup();
    watchdog_limit = cycle + 12000;
    u_backend.read_latency = 12;
    $display("startup: step 4, INJECT_LOCK armed for bit 30 of the checker's request, one read");
    measure_alarm(0, 30, 0);

    $display("startup: step 5, persistent injection, BIST");
    reg_write(REG_INJECT_LOCK, 32'h2 | (32'd30 << 4));
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done("persistent injection at start-up");
    reg_expect(REG_BIST_RESULT, 32'h0008_0000);
    reg_write(REG_INJECT_LOCK, 32'h0);
    core_reset_quiet();

    $display("startup: step 6, BIST");
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist_done("start-up");
    reg_expect(REG_BIST_RESULT, 32'h0);
    finish_run();
  endtask

  // AHB writes cut by a core reset, at every offset from their address phase
  task automatic transfers_cut_by_core_reset();
    int ticket;
    int pending;
    int okay;
    real address_time;
    real fall_time;
    real end_time;
    real offset;
    pending = 0;
    okay = 0;
    for (int trial = 0; trial < 40; trial++) begin
      offset = 0.5 * trial;
      ticket = u_ahb.push(1, REG_CONFIG, 32'h05, 3'd2);
      while (u_ahb.address_time_of(ticket) < 0)
        @(negedge hclk);
      address_time = u_ahb.address_time_of(ticket);
      if (address_time + offset > $realtime)
        #(address_time + offset - $realtime);
      rst_n = 0;
      lockstep_armed = 0;
      fall_time = $realtime;
      if (!u_ahb.finished(ticket)) begin
        pending++;
        while (!u_ahb.finished(ticket))
          @(negedge hclk);
        end_time = $realtime - hclk_period / 2;
        $display("reset_core: CONFIG write cut %0.1f ns after its address phase ends %s %0.2f ns after rst_n falls", offset,
                 choose(u_ahb.response_of(ticket), "ERROR", "OKAY"), end_time - fall_time);
        if (u_ahb.response_of(ticket) == 0)
          okay++;
        if (u_ahb.response_of(ticket) == 0 && end_time - fall_time > 2 * clk_period + 5 * hclk_period)
          mismatch("ahb", "ERROR, or OKAY within two clk and five hclk cycles, for a write waiting when rst_n falls",
                   $sformatf("OKAY %0.2f ns after rst_n fell, %0.1f ns after the address phase", end_time - fall_time, offset));
      end
      cycles(6);
      core_reset_discard();
      core_reset_release(0);
      cycles(12);
      reg_expect(REG_CONFIG, CONFIG_RESET);
    end
    $display("reset_core: %0d CONFIG writes waiting when rst_n fell, %0d of them OKAY", pending, okay);
  endtask

  // fault outputs set by ECC events, then rst_n
  task automatic fault_outputs_across_core_reset();
    logic [33:0] line;
    int ce_edge;
    int ue_edge;
    line = traffic.make_line(22, 5);
    void'(traffic.write_line(8'd1, line, traffic.random_line(), '1));
    wait_idle("line for the fault outputs");
    corrupt_line(line, 1, 64'd1 << 3, 8'h00);
    corrupt_line(line, 4, (64'd1 << 7) | (64'd1 << 9), 8'h00);
    void'(traffic.read_line(8'd2, line));
    wait_idle("read of a line with a CE and a UE");
    if (fault_ecc_ce !== 1'b1 || fault_ecc_ue !== 1'b1)
      mismatch("fault_ecc", "fault_ecc_ce and fault_ecc_ue high after a CE and a UE", $sformatf("%b %b", fault_ecc_ce, fault_ecc_ue));

    ce_edge = 0;
    ue_edge = 0;
    core_reset_assert(0.3, 0);
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #(0.1);
      if (ce_edge == 0 && fault_ecc_ce === 1'b0)
        ce_edge = edge_count;
      if (ue_edge == 0 && fault_ecc_ue === 1'b0)
        ue_edge = edge_count;
    end
    $display("reset_core: fault_ecc_ce low from clk edge %0d and fault_ecc_ue from edge %0d after rst_n falls", ce_edge, ue_edge);
    if (ce_edge != 3 || ue_edge != 3)
      mismatch("fault_ecc", "fault_ecc_ce and fault_ecc_ue low from the third clk edge after rst_n falls",
               $sformatf("edges %0d and %0d", ce_edge, ue_edge));
    core_reset_discard();
    core_reset_release(0);
    cycles(12);
  endtask

  task automatic test_reset_core();
    logic [33:0] line;
    line_data_t data;
    longint release_edge;
    real fall_time;
    logic [31:0] value;
    logic response;
    bit aborted;
    int ticket;
    int commands;
    watchdog_limit = cycle + 60000;
    u_backend.read_latency = 10;

    for (int trial = 0; trial < 4; trial++) begin
      set_traffic_knobs(trial == 3 ? 0 : 10, trial == 3 ? 0 : 10);
      if (trial < 3) begin
        traffic.random_traffic(400, 45, 10, 6, 8, 10);
        cycles(60 + $urandom_range(200));
      end else begin
        wait_idle("quiet before the last core reset");
        reg_write(REG_CONFIG, 32'h05);
        reg_write(REG_INJECT_ECC, 32'h1 | (32'd2 << 2) | (32'd5 << 8));
        reg_write(REG_INJECT_LOCK, 32'h1 | (32'd1 << 2) | (32'd3 << 4));
        reg_expect(REG_INJECT_ECC, 32'h1 | (32'd2 << 2) | (32'd5 << 8));
        reg_expect(REG_INJECT_LOCK, 32'h1 | (32'd1 << 2) | (32'd3 << 4));
        reg_expect(REG_CONFIG, 32'h05);
      end

      // an AHB read waiting in the crossing when rst_n falls
      ticket = -1;
      if (trial == 1) begin
        ticket = u_ahb.push(0, REG_CONFIG, 32'h0, 3'd2);
        while (!(ahb_hsel && ahb_htrans == 2'b10))
          @(posedge hclk);
        @(posedge hclk);
        #(0.3 * hclk_period);
      end
      core_reset_assert(0.05 + 0.009 * $urandom_range(100), trial < 3);
      fall_time = $realtime;
      if (ticket >= 0) begin
        while (!u_ahb.finished(ticket))
          @(negedge hclk);
        if (u_ahb.outcome_of(ticket) != 1 || (u_ahb.response_of(ticket) != 1
            && $realtime - hclk_period / 2 - fall_time > 2 * clk_period + 5 * hclk_period))
          mismatch("ahb", "ERROR, or OKAY within two clk and five hclk cycles, for a read waiting in the crossing when rst_n falls",
                   "a later OKAY");
      end
      cycles(6);
      ahb_access(0, REG_ID, 32'h0, 3'd2, value, response, aborted);
      if (response != 1)
        mismatch("ahb", "ERROR on a read while the core is in reset", "OKAY");
      ahb_access(1, REG_CONFIG, 32'h1F, 3'd2, value, response, aborted);
      if (response != 1)
        mismatch("ahb", "ERROR on a write while the core is in reset", "OKAY");
      cycles($urandom_range(12));

      // an access presented in the first cycle after release
      core_reset_discard();
      line = traffic.make_line(5, trial);
      data = traffic.random_line();
      void'(traffic.write_line(8'd7, line, data, '1));
      void'(traffic.read_line(8'd8, traffic.make_line(4, trial)));
      core_reset_release(1);
      release_edge = cycle + 1;
      wait_idle($sformatf("first requests after core reset %0d", trial));
      $display("reset_core %0d: AW accepted %0d and AR %0d cycles after the release edge", trial,
               model.aw_log[model.aw_count - 1].t_aw - release_edge, model.ar_log[model.ar_count - 1].t_ar - release_edge);
      if (model.aw_log[model.aw_count - 1].t_aw - release_edge > 10 || model.ar_log[model.ar_count - 1].t_ar - release_edge > 10)
        mismatch("axi_awready/axi_arready", "high within 10 cycles of the release, with AW and AR waiting", "later");
      if (traffic.current_line(line) != data)
        mismatch("model", "the first write after the release applied", "not applied");
      void'(traffic.read_expect(8'd9, line, data));
      wait_idle("read back after core reset");
      check_reset_values();
    end

    // no injection or configuration survives the reset
    traffic.random_traffic(150, 40, 10, 6, 8);
    wait_idle("traffic after the last core reset");
    check_ecc_state("traffic after the last core reset");
    if (model.inject_fired != 0)
      mismatch("model", "no injection after the core reset", "an injection");

    // requests held outside a full queue leave nothing behind
    u_backend.bank_forced_low[31] = 1;
    for (int i = 0; i < 24; i++)
      void'(traffic.read_line(8'(i % 4), traffic.make_line(20 + i, 31)));
    for (int i = 0; i < 8; i++)
      void'(traffic.write_line(8'(i), traffic.make_line(50 + i, 31), traffic.random_line(), '1));
    cycles(100);
    core_reset_quiet();
    u_backend.bank_forced_low[31] = 0;
    commands = model.cmd_count;
    cycles(100);
    if (model.cmd_count != commands || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      mismatch("be_cmd/axi_b/axi_r", "nothing after a core reset with requests held outside the queue",
               $sformatf("%0d commands, bvalid %b, rvalid %b", model.cmd_count - commands, axi_bvalid, axi_rvalid));

    // rst_n low across one clk edge, with ARs waiting outside a full queue
    u_backend.bank_forced_low[31] = 1;
    for (int i = 0; i < 20; i++)
      void'(traffic.read_line(8'(i % 4), traffic.make_line(10 + i, 31)));
    cycles(100);
    if (axi_arvalid !== 1'b1 || axi_arready !== 1'b0)
      mismatch("axi_ar", "an AR refused behind a full queue", $sformatf("arvalid %b, arready %b", axi_arvalid, axi_arready));
    core_reset_assert(0.3, 0);
    @(posedge clk);
    #(0.1) rst_n = 1;
    stream.flush();
    u_backend.flush();
    model.flush();
    u_backend.load_model(model);
    cycles(8);
    u_backend.bank_forced_low[31] = 0;
    commands = model.cmd_count;
    cycles(100);
    if (model.cmd_count != commands || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      mismatch("be_cmd/axi_b/axi_r", "nothing after a core reset of one clk edge with ARs held outside the queue",
               $sformatf("%0d commands, bvalid %b, rvalid %b", model.cmd_count - commands, axi_bvalid, axi_rvalid));

    // rst_n falls 0 to 3 edges after an AR or a last W beat, while the request is on its way in
    for (int delay = 0; delay < 8; delay++) begin
      set_traffic_knobs(0, 0);
      if (delay < 4)
        for (int i = 0; i < 12; i++)
          void'(traffic.read_line(8'(i % 4), traffic.make_line(32 + delay, i)));
      else
        for (int i = 0; i < 6; i++)
          void'(traffic.write_line(8'(i % 4), traffic.make_line(32 + delay, i), traffic.random_line(), '1));
      cycles(4);
      @(negedge clk);
      while (!(delay < 4 ? axi_arvalid && axi_arready : axi_wvalid && axi_wready && axi_wlast))
        @(negedge clk);
      repeat (delay % 4) @(negedge clk);
      core_reset_assert(0.05, 0);
      cycles(8);
      core_reset_discard();
      core_reset_release(0);
      commands = model.cmd_count;
      cycles(100);
      if (model.cmd_count != commands || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        mismatch("be_cmd/axi_b/axi_r", $sformatf("nothing after a core reset %0d edges after a request", delay % 4),
                 $sformatf("%0d commands, bvalid %b, rvalid %b", model.cmd_count - commands, axi_bvalid, axi_rvalid));
    end

    // rst_n falls while R and B wait for their ready
    u_axi.hold_r = 1;
    u_axi.hold_b = 1;
    for (int i = 0; i < 6; i++) begin
      void'(traffic.read_line(8'(i % 4), traffic.make_line(40, i)));
      void'(traffic.write_line(8'(i % 4), traffic.make_line(41, i), traffic.random_line(), '1));
    end
    cycles(150);
    if (axi_rvalid !== 1'b1 || axi_bvalid !== 1'b1)
      mismatch("axi_r/axi_b", "R and B waiting while their ready is held low", $sformatf("rvalid %b, bvalid %b", axi_rvalid, axi_bvalid));
    core_reset_assert(0.3, 0);
    cycles(8);
    core_reset_discard();
    u_axi.hold_r = 0;
    u_axi.hold_b = 0;
    core_reset_release(0);
    commands = model.cmd_count;
    cycles(100);
    if (model.cmd_count != commands || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      mismatch("be_cmd/axi_b/axi_r", "nothing after a core reset with R and B waiting",
               $sformatf("%0d commands, bvalid %b, rvalid %b", model.cmd_count - commands, axi_bvalid, axi_rvalid));

    transfers_cut_by_core_reset();
    fault_outputs_across_core_reset();

    line = traffic.make_line(21, 31);
    data = traffic.random_line();
    void'(traffic.write_line(8'd1, line, data, '1));
    void'(traffic.read_expect(8'd2, line, data, stream.b_done + 1));
    finish_run();
  endtask

  // CONFIG writes cut by hresetn, with other data on hwdata while it is low
  task automatic writes_cut_by_fabric_reset();
    int ticket;
    int first;
    int kept;
    int taken;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    real address_time;
    real offset;
    kept = 0;
    taken = 0;
    reg_read(REG_CONFIG, old_value);
    for (int trial = 0; trial < 32; trial++) begin
      offset = 0.25 * trial;
      new_value = old_value ^ 32'h05;
      ticket = u_ahb.push(1, REG_CONFIG, new_value, 3'd2);
      while (u_ahb.address_time_of(ticket) < 0) begin
        @(posedge hclk);
        #0.001;
      end
      address_time = u_ahb.address_time_of(ticket);
      if (address_time + offset > $realtime)
        #(address_time + offset - $realtime);
      hresetn = 0;
      u_ahb.hwdata = new_value ^ 32'h12;
      repeat (3) @(posedge hclk);
      first = u_ahb.push(0, REG_CONFIG, 32'h0, 3'd2);
      fabric_reset_release();
      while (!u_ahb.finished(first))
        @(negedge hclk);
      value = u_ahb.data_of(first);
      if (value != old_value && value != new_value)
        mismatch("CONFIG", $sformatf("0x%02h or 0x%02h after hresetn cut its write %0.2f ns after the address phase", old_value,
                 new_value, offset), $sformatf("0x%08h", value));
      if (value == new_value)
        taken++;
      else
        kept++;
      old_value = value;
    end
    $display("reset_fabric: %0d cut CONFIG writes taken, %0d not taken", taken, kept);
  endtask

  // CONFIG writes cut by hresetn after their first data-phase cycle but ahead of the next clk edge
  task automatic writes_cut_before_clk_edge();
    int ticket;
    int first;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real first_cycle_end;
    real clk_edge;
    reg_read(REG_CONFIG, old_value);
    for (int trial = 0; trial < 6; trial++) begin
      set_hclk_phase(clk_period * (1 + trial % 3) / 4.0);
      repeat (10) @(posedge hclk);
      new_value = old_value ^ 32'h05;
      ticket = u_ahb.push(1, REG_CONFIG, new_value, 3'd2);
      while (u_ahb.address_time_of(ticket) < 0) begin
        @(posedge hclk);
        #0.001;
      end
      first_cycle_end = u_ahb.address_time_of(ticket) + hclk_period;
      clk_edge = clk_period / 2 + clk_period * $ceil((first_cycle_end - clk_period / 2) / clk_period + 0.01);
      #((first_cycle_end + clk_edge) / 2 - $realtime);
      hresetn = 0;
      repeat (3) @(posedge hclk);
      first = u_ahb.push(0, REG_CONFIG, 32'h0, 3'd2);
      fabric_reset_release();
      while (!u_ahb.finished(first))
        @(negedge hclk);
      if (u_ahb.data_of(first) != old_value)
        mismatch("CONFIG", $sformatf("0x%02h, since hresetn fell %0.3f ns after the first data-phase cycle of the write, before the next clk edge",
                 old_value, (clk_edge - first_cycle_end) / 2), $sformatf("0x%08h", u_ahb.data_of(first)));
    end
    hclk_period = 2.49;
  endtask

  task automatic test_reset_fabric();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    longint handshakes;
    int ticket;
    int first;
    int second;
    int third;
    watchdog_limit = cycle + 60000;
    u_backend.read_latency = 10;

    reg_write(REG_CONFIG, 32'h12);

    // an injection armed before hresetn still fires once, on the next write
    reg_write(REG_INJECT_ECC, 32'h1 | (32'd0 << 2) | (32'd3 << 8));
    fabric_reset_assert(0.4);
    repeat (4) @(posedge hclk);
    fabric_reset_release();
    cycles(10);
    reg_expect(REG_INJECT_ECC, 32'h1 | (32'd0 << 2) | (32'd3 << 8));
    model.arm_injection(4'd0, 6'd3, 0);
    void'(traffic.write_line(8'd1, traffic.make_line(7, 0), traffic.random_line(), '1));
    wait_idle("injection after hresetn");
    reg_expect(REG_INJECT_ECC, 32'h0, 32'h1);

    // a BIST start survives a fabric reset during the run and is not replayed
    reg_write(REG_BIST_CTRL, 32'h1);
    cycles(200);
    fabric_reset_assert(0.7);
    repeat (5) @(posedge hclk);
    fabric_reset_release();
    wait_bist_done("hresetn during the run");
    cycles(300);
    if (bist_done !== 1'b1)
      mismatch("bist_done", "high, with no second run after hresetn", "low");
    reg_expect(REG_BIST_STATUS, 32'h4);
    reg_expect(REG_CONFIG, 32'h12);

    // hresetn in mid-traffic and mid-transfer
    set_traffic_knobs(10, 10);
    old_value = 32'h12;
    for (int trial = 0; trial < 8; trial++) begin
      traffic.random_traffic(150, 45, 10, 8, 8, 10);
      cycles(20 + $urandom_range(40));
      new_value = old_value ^ 32'h17;
      if (trial % 2 == 0)
        ticket = u_ahb.push(1, REG_CONFIG, new_value, 3'd2);
      else
        ticket = u_ahb.push(0, REG_STATUS, 32'h0, 3'd2);
      while (!(ahb_hsel && ahb_htrans == 2'b10))
        @(negedge hclk);
      handshakes = north_handshakes + address_handshakes;
      #(hclk_period * 0.01 * $urandom_range(400));
      hresetn = 0;
      while (!u_ahb.finished(ticket))
        @(negedge hclk);
      repeat (3 + $urandom_range(4)) @(posedge hclk);
      if (trial % 2 == 0) begin
        first = u_ahb.push(0, REG_CONFIG, 32'h0, 3'd2);
        fabric_reset_release();
        while (!u_ahb.finished(first))
          @(negedge hclk);
        if (u_ahb.response_of(first) != 0)
          mismatch("ahb", "OKAY on a read in the first cycle after hresetn", "ERROR");
        value = u_ahb.data_of(first);
        if (value != old_value && value != new_value)
          mismatch("CONFIG", $sformatf("0x%02h or 0x%02h after hresetn during its write", old_value, new_value),
                   $sformatf("0x%08h", value));
        if (value == new_value)
          $display("reset_fabric %0d: CONFIG holds the new value after hresetn cut its write", trial);
        else
          $display("reset_fabric %0d: CONFIG holds the old value after hresetn cut its write", trial);
        old_value = value;
      end else begin
        new_value = 32'(trial) & 32'h17;
        first = u_ahb.push(1, REG_CONFIG, new_value, 3'd2);
        second = u_ahb.push(0, REG_CONFIG, 32'h0, 3'd2);
        third = u_ahb.push(0, REG_ID, 32'h0, 3'd2);
        fabric_reset_release();
        while (!u_ahb.finished(third))
          @(negedge hclk);
        if (u_ahb.response_of(first) != 0 || u_ahb.response_of(second) != 0 || u_ahb.data_of(second) != new_value
            || u_ahb.data_of(third) != ID_VALUE)
          mismatch("ahb", $sformatf("CONFIG write and read of 0x%02h and an ID read from the first cycle after hresetn", new_value),
                   $sformatf("responses %0d %0d %0d, CONFIG 0x%08h, ID 0x%08h", u_ahb.response_of(first), u_ahb.response_of(second),
                   u_ahb.response_of(third), u_ahb.data_of(second), u_ahb.data_of(third)));
        old_value = new_value;
      end
      if (north_handshakes + address_handshakes == handshakes)
        mismatch("axi", "traffic going on while hresetn is low", "no handshake");
    end
    wait_idle("traffic across fabric resets");
    reg_expect(REG_CONFIG, old_value);
    reg_expect(REG_STATUS, 32'h20, 32'h79);
    writes_cut_by_fabric_reset();
    writes_cut_before_clk_edge();
    finish_run();
  endtask

  task automatic illegal_sequence(int round);
    logic [33:0] lines[8];
    line_data_t data[8];
    for (int i = 0; i < 8; i++) begin
      lines[i] = traffic.make_line(6 + round, 4 * i + 1);
      data[i] = traffic.random_line();
      void'(traffic.write_line(8'd9, lines[i], data[i], '1));
    end
    wait_idle("illegal setup");

    void'(traffic.read_expect(8'd5, lines[0], data[0]));
    void'(traffic.read_request(8'd5, {lines[1], 6'd0}, 8'd3, 3'd5, 2'd1));
    void'(traffic.read_expect(8'd5, lines[1], data[1]));
    void'(traffic.read_request(8'd5, {lines[2], 6'd0}, 8'd1, 3'd4, 2'd1));
    void'(traffic.read_expect(8'd5, lines[2], data[2]));
    void'(traffic.read_request(8'd5, {lines[3], 6'd0}, 8'd1, 3'd5, 2'd0));
    void'(traffic.read_expect(8'd5, lines[3], data[3]));
    void'(traffic.read_request(8'd5, {lines[4], 6'h20}, 8'd1, 3'd5, 2'd2));
    void'(traffic.read_expect(8'd5, lines[4], data[4]));
    void'(traffic.read_request(8'd5, {lines[5], 6'h08}, 8'd1, 3'd5, 2'd1));
    void'(traffic.read_request(8'd5, {lines[5], 6'd0}, 8'd1, 3'd5, 2'd3));
    void'(traffic.read_request(8'd5, {lines[6], 6'd0}, 8'd0, 3'd5, 2'd1));
    void'(traffic.read_expect(8'd5, lines[5], data[5]));
    void'(traffic.read_request(8'd5, {lines[6], 6'd0}, 8'd15, 3'd5, 2'd2));
    void'(traffic.read_request(8'd5, {lines[7], 6'h3F}, 8'd255, 3'd0, 2'd1));
    void'(traffic.read_expect(8'd5, lines[6], data[6]));
    void'(traffic.read_request(8'd6, {lines[7], 6'd0}, 8'd1, 3'd6, 2'd1));
    void'(traffic.read_expect(8'd6, lines[7], data[7]));

    void'(traffic.write_line(8'd10, traffic.make_line(8 + round, 1), traffic.random_line(), '1));
    void'(traffic.write_request(8'd11, {traffic.make_line(8 + round, 2), 6'd0}, 8'd0, 3'd5, 2'd1, traffic.random_line(), '1));
    void'(traffic.write_line(8'd10, traffic.make_line(8 + round, 3), traffic.random_line(), '1));
    void'(traffic.write_request(8'd11, {traffic.make_line(8 + round, 4), 6'd0}, 8'd3, 3'd5, 2'd1, traffic.random_line(), '1));
    void'(traffic.write_request(8'd12, {traffic.make_line(8 + round, 5), 6'd0}, 8'd1, 3'd2, 2'd1, traffic.random_line(), '1));
    void'(traffic.write_line(8'd10, traffic.make_line(8 + round, 6), traffic.random_line(), traffic.partial_strobe()));
    void'(traffic.write_request(8'd13, {traffic.make_line(8 + round, 7), 6'd0}, 8'd1, 3'd5, 2'd0, traffic.random_line(), '1));
    void'(traffic.write_request(8'd14, {traffic.make_line(8 + round, 8), 6'h10}, 8'd1, 3'd5, 2'd1, traffic.random_line(), '1));
    void'(traffic.write_request(8'd15, {traffic.make_line(8 + round, 9), 6'h20}, 8'd1, 3'd5, 2'd2, traffic.random_line(), '1));
    void'(traffic.write_line(8'd10, traffic.make_line(8 + round, 10), traffic.random_line(), '1));
    void'(traffic.write_request(8'd16, {traffic.make_line(8 + round, 11), 6'd0}, 8'd7, 3'd5, 2'd3, traffic.random_line(), '1));
    wait_idle("illegal requests");
  endtask

  // illegal writes in a full B FIFO keep their SLVERR while axi_bready is low
  task automatic illegal_writes_in_full_b_fifo();
    logic [33:0] line;
    u_axi.hold_b = 1;
    for (int i = 0; i < 12; i++) begin
      line = traffic.make_line(14, i);
      if (i % 2 == 1)
        void'(traffic.write_request(8'(20 + i), {line, 6'd0}, 8'd0, 3'd5, 2'd1, traffic.random_line(), '1));
      else
        void'(traffic.write_line(8'(20 + i), line, traffic.random_line(), '1));
    end
    cycles(200);
    u_axi.hold_b = 0;
    wait_idle("illegal writes in a full B FIFO");
  endtask

  task automatic test_illegal();
    logic [33:0] line;
    watchdog_limit = cycle + 40000;
    u_backend.read_latency = 12;
    illegal_sequence(0);
    set_traffic_knobs(25, 30);
    illegal_sequence(1);
    set_traffic_knobs(0, 0);

    // illegal reads of a damaged line
    line = traffic.make_line(12, 5);
    void'(traffic.write_line(8'd1, line, traffic.random_line(), '1));
    wait_idle("line to damage");
    corrupt_line(line, 0, 64'd1 << 9, 8'h00);
    corrupt_line(line, 6, (64'd1 << 4) | (64'd1 << 50), 8'h00);
    void'(traffic.read_request(8'd2, {line, 6'd0}, 8'd3, 3'd5, 2'd1));
    void'(traffic.read_request(8'd2, {line, 6'h20}, 8'd1, 3'd5, 2'd1));
    void'(traffic.read_request(8'd2, {line, 6'd0}, 8'd1, 3'd5, 2'd0));
    wait_idle("illegal reads of a damaged line");
    check_ecc_state("illegal reads of a damaged line");
    void'(traffic.read_line(8'd2, line));
    wait_idle("legal read of a damaged line");
    check_ecc_state("legal read of a damaged line");
    illegal_writes_in_full_b_fifo();
    finish_run();
  endtask

  task automatic test_regs();
    logic [11:0] unmapped[10];
    logic [31:0] value;
    logic response;
    bit aborted;
    int commands;
    int phase_step;
    real offset;
    watchdog_limit = cycle + 60000;
    unmapped = '{12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h050, 12'h100, 12'h400, 12'h800, 12'hFFC};

    check_reset_values();

    // read and write fields
    reg_write(REG_CONFIG, 32'hFFFF_FFFF);
    reg_expect(REG_CONFIG, 32'h17);
    reg_write(REG_CONFIG, 32'h0);
    reg_expect(REG_CONFIG, 32'h0);
    reg_write(REG_CONFIG, CONFIG_RESET);
    reg_write(REG_INJECT_ECC, 32'hFFFF_FFFE);
    reg_expect(REG_INJECT_ECC, 32'h3F3E);
    reg_write(REG_INJECT_ECC, 32'h0);
    reg_write(REG_INJECT_LOCK, 32'hFFFF_FFFE);
    reg_expect(REG_INJECT_LOCK, 32'h3F6);
    reg_write(REG_INJECT_LOCK, 32'h0);

    // read-only and write-only registers
    for (int i = 0; i < REG_COUNT; i++) begin
      if (REG_OFFSETS[i] == REG_CONFIG || REG_OFFSETS[i] == REG_INJECT_ECC || REG_OFFSETS[i] == REG_INJECT_LOCK
          || REG_OFFSETS[i] == REG_BIST_CTRL || REG_OFFSETS[i] == REG_FAULT_CLEAR)
        continue;
      reg_write(REG_OFFSETS[i], 32'hFFFF_FFFF);
    end
    reg_write(REG_FAULT_CLEAR, 32'h6);
    reg_write(REG_BIST_CTRL, 32'h0);
    check_reset_values();

    // errors: size, alignment, unmapped offsets
    for (int i = 0; i < REG_COUNT; i += 2) begin
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_access(1, REG_OFFSETS[i], 32'h0, 3'(size), value, response, aborted);
        if (response != 1)
          mismatch("ahb", $sformatf("ERROR on a write of size %0d to %s", size, reg_name(REG_OFFSETS[i])), "OKAY");
        ahb_access(0, REG_OFFSETS[i], 32'h0, 3'(size), value, response, aborted);
        if (response != 1)
          mismatch("ahb", $sformatf("ERROR on a read of size %0d from %s", size, reg_name(REG_OFFSETS[i])), "OKAY");
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_access(1, REG_CONFIG + 12'(offset), 32'h0, 3'd2, value, response, aborted);
      if (response != 1)
        mismatch("ahb", $sformatf("ERROR on a write to CONFIG + %0d", offset), "OKAY");
      ahb_access(0, REG_ID + 12'(offset), 32'h0, 3'd2, value, response, aborted);
      if (response != 1)
        mismatch("ahb", $sformatf("ERROR on a read of ID + %0d", offset), "OKAY");
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
      reg_read(unmapped[i], value, 1);
    end
    check_reset_values();

    // crossing with a drifting phase, then at four fixed phases at exactly 2:1
    for (int i = 0; i < 40; i++) begin
      value = $urandom() & 32'h17;
      void'(u_ahb.push(1, REG_CONFIG, value, 3'd2));
      reg_expect(REG_CONFIG, value);
    end
    for (phase_step = 0; phase_step < 4; phase_step++) begin
      set_hclk_phase(clk_period * phase_step / 4.0);
      offset = $realtime - clk_period / 2;
      offset = offset - clk_period * $floor(offset / clk_period);
      $display("regs: hclk rises %0.3f ns after clk", offset);
      for (int i = 0; i < 10; i++) begin
        value = $urandom() & 32'h17;
        void'(u_ahb.push(1, REG_CONFIG, value, 3'd2));
        reg_expect(REG_CONFIG, value);
        reg_expect(REG_ID, ID_VALUE);
      end
    end
    hclk_period = 2.49;

    // a bank held not ready is skipped until bank_hint is cleared
    reg_write(REG_CONFIG, 32'h13);
    u_backend.bank_forced_low[9] = 1;
    cycles(10);
    commands = model.cmd_count;
    void'(traffic.read_line(8'd1, traffic.make_line(0, 9)));
    cycles(150);
    if (model.cmd_count != commands)
      mismatch("be_cmd", "no command to a bank whose be_bank_ready is low with bank_hint 1", "a command");
    reg_write(REG_CONFIG, 32'h03);
    wait_idle("bank hint off", 200);
    u_backend.bank_forced_low[9] = 0;

    // hold-off between commands to one bank
    reg_write(REG_CONFIG, 32'h17);
    model.holdoff_check = 7;
    for (int i = 0; i < 12; i++)
      void'(traffic.read_line(8'(i), traffic.make_line(i + 1, 4)));
    wait_idle("hold-off 7");
    model.holdoff_check = -1;
    reg_write(REG_CONFIG, CONFIG_RESET);
    check_reset_values();
    finish_run();
  endtask

  // AR refused at once by a BIST start

  bit     refusal_watch;
  longint refusal_edge;
  longint refusal_last_ar;
  int     refusal_late_ars;
  bit     refusal_offered;

  initial begin
    refusal_watch = 0;
    refusal_edge = -1;
    refusal_last_ar = -1;
    refusal_late_ars = 0;
    refusal_offered = 0;
  end

  // with no AW offered, axi_awready falls only at the edge at which a start sets pending
  always @(posedge clk) begin
    if (refusal_watch && rst_n && bist_done !== 1'b1) begin
      if (refusal_edge < 0 && axi_awready === 1'b0) begin
        refusal_edge = cycle;
        refusal_offered = axi_arvalid === 1'b1;
      end
      if (axi_arvalid && axi_arready) begin
        if (refusal_edge >= 0)
          refusal_late_ars++;
        else
          refusal_last_ar = cycle;
      end
    end
  end

  task automatic test_bist_refusal();
    int ticket;
    int waited;
    watchdog_limit = cycle + 20000;
    u_backend.read_latency = 8;
    set_traffic_knobs(0, 0);

    // a burst of reads, so that an AR is taken at every edge around the start
    for (int i = 0; i < 64; i++)
      void'(traffic.read_line(8'(i % 8), traffic.make_line(2 + i / 32, i % 32)));
    while (stream.ar_done < 6)
      @(negedge clk);
    refusal_watch = 1;
    ticket = u_ahb.push(1, REG_BIST_CTRL, 32'h1, 3'd2);
    waited = 0;
    while (!u_ahb.finished(ticket)) begin
      @(negedge hclk);
      if (++waited > 100)
        stall_fail("BIST start");
    end
    if (u_ahb.response_of(ticket) != 0)
      mismatch("ahb", "OKAY on the BIST start", "ERROR");
    wait_bist_done("start against a read burst");
    refusal_watch = 0;

    $display("bist_refusal: axi_awready low from edge %0d, last AR before it at edge %0d, %0d AR after it, AR offered there %0d",
             refusal_edge, refusal_last_ar, refusal_late_ars, refusal_offered);
    if (refusal_edge < 0)
      mismatch("axi_awready", "low once the BIST start sets pending", "high until bist_done");
    if (!refusal_offered)
      mismatch("axi_arvalid", "an AR offered at the edge at which the start sets pending", "none offered");
    if (refusal_late_ars != 0)
      mismatch("axi_ar", "no AR handshake from the edge at which the BIST start sets pending until bist_done",
               $sformatf("%0d handshakes", refusal_late_ars));
    if (bist_fail !== 1'b0)
      mismatch("bist_fail", "0 on a clean run", $sformatf("%b", bist_fail));
    wait_idle("reads refused during the BIST run");
    finish_run();
  endtask

  // buffer occupancy, seen through the lines named in command tags

  // lines are allocated lowest free first, so a tag at or above the bound means more lines held than the bound
  localparam int WRITE_LINES_HELD = 33;
  localparam int READ_LINES_HELD = 50;

  int write_lines_peak;
  int read_lines_peak;

  initial begin
    write_lines_peak = 0;
    read_lines_peak = 0;
  end

  always @(posedge clk) begin
    if (monitor_on && rst_n && be_cmd_valid && be_cmd_ready && !$isunknown({be_cmd_write, be_cmd_tag})) begin
      if (be_cmd_write || be_cmd_tag[7]) begin
        if (int'(be_cmd_tag[6:0]) >= WRITE_LINES_HELD)
          mismatch("be_cmd_tag", $sformatf("a write-buffer line below %0d", WRITE_LINES_HELD), $sformatf("line %0d", be_cmd_tag[6:0]));
        if (int'(be_cmd_tag[6:0]) + 1 > write_lines_peak)
          write_lines_peak = int'(be_cmd_tag[6:0]) + 1;
      end else begin
        if (int'(be_cmd_tag[6:0]) >= READ_LINES_HELD)
          mismatch("be_cmd_tag", $sformatf("a read-buffer line below %0d", READ_LINES_HELD), $sformatf("line %0d", be_cmd_tag[6:0]));
        if (int'(be_cmd_tag[6:0]) + 1 > read_lines_peak)
          read_lines_peak = int'(be_cmd_tag[6:0]) + 1;
      end
    end
  end

  // writes fill the queue, the write-data credit and the FIFOs in front of the queue with be_w held
  task automatic fill_write_buffer(int round);
    int accepted;
    int issued;
    logic [3:0] mask;
    line_strobe_t strobe;
    accepted = model.aw_count;
    issued = model.write_cmds;
    u_backend.hold_w = 1;
    for (int i = 0; i < 40; i++) begin
      mask = round == 0 ? 4'b1111 : ~(4'b0001 << (i % 4));
      strobe = '0;
      for (int s = 0; s < 4; s++)
        if (mask[s])
          strobe[16*s +: 16] = '1;
      void'(traffic.write_line(8'(i % 8), traffic.make_line(4 + 2 * round + i / 32, i % 32), traffic.random_line(), strobe));
    end
    cycles(300);
    $display("occupancy: %0d writes accepted with be_w held, %0d of them issued", model.aw_count - accepted, model.write_cmds - issued);
    u_backend.hold_w = 0;
    wait_idle("write buffer full");
  endtask

  task automatic test_occupancy();
    int accepted;
    int issued;
    watchdog_limit = cycle + 20000;
    u_backend.read_latency = 8;
    set_traffic_knobs(0, 0);

    fill_write_buffer(0);
    fill_write_buffer(1);
    $display("occupancy: at most %0d write-buffer lines held at once (bound %0d)", write_lines_peak, WRITE_LINES_HELD);
    if (write_lines_peak != WRITE_LINES_HELD)
      mismatch("be_cmd_tag", $sformatf("write-buffer line %0d reached", WRITE_LINES_HELD - 1), $sformatf("up to line %0d", write_lines_peak - 1));

    // reads fill the queue, the read credit and the line being read out with axi_rready held
    accepted = model.ar_count;
    issued = model.read_cmds;
    u_axi.hold_r = 1;
    for (int i = 0; i < 64; i++)
      void'(traffic.read_line(8'(i % 8), traffic.make_line(8 + i / 32, i % 32)));
    cycles(300);
    $display("occupancy: %0d reads accepted and %0d issued with axi_rready held", model.ar_count - accepted, model.read_cmds - issued);
    u_axi.hold_r = 0;
    wait_idle("read buffer full");
    $display("occupancy: at most %0d read-buffer lines held at once (bound %0d)", read_lines_peak, READ_LINES_HELD);
    if (read_lines_peak != READ_LINES_HELD)
      mismatch("be_cmd_tag", $sformatf("read-buffer line %0d reached", READ_LINES_HELD - 1), $sformatf("up to line %0d", read_lines_peak - 1));
    finish_run();
  endtask

  // run selection

  initial begin
    model = new();
    void'($value$plusargs("write_limit=%d", model.write_limit));
    void'($value$plusargs("read_limit=%d", model.read_limit));
    stream = new();
    u_axi.stream = stream;
    traffic = new(stream, model);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_on_reset();
    case (test_name)
      "workload":     test_workload();
      "order":        test_order();
      "backpressure": test_backpressure();
      "ecc":          test_ecc();
      "lockstep":     test_lockstep();
      "mbist":        test_mbist();
      "bist":         test_bist();
      "startup":      test_startup();
      "reset_core":   test_reset_core();
      "reset_fabric": test_reset_fabric();
      "illegal":      test_illegal();
      "regs":         test_regs();
      "bist_refusal": test_bist_refusal();
      "occupancy":    test_occupancy();
      default: mismatch("plusargs", "a known +test", test_name);
    endcase
  end

  final begin
    if (passed && mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

endmodule

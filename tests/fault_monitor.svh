  // run settings
  string  mode;
  int     site;
  longint inject_edge;
  bit     stuck_value;
  string  trace_name;
  int     golden_samples;

  // what the run saw
  longint edges;
  longint first_state;
  longint alarm_edge;
  longint port_edge;
  longint copy_edge;
  string  copy_register;
  int     settled;
  bit     bist_seen;
  bit     bist_started;
  logic [19:0] bist_result;
  bit     reset_seen;
  bit     running;
  bit     unknown;
  bit     refused;
  longint refused_edge;
  bit     collected;
  logic [3:0] parts;

  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_OVERRUN = 2000;

  // A BIST run whose scheduler never empties waits for a start that cannot come.
  // The bench allows 6,000 cycles for bist_done, so a run is over after 8,000 edges.
  localparam int BIST_EDGES = 8000;
  localparam int STARTUP_EDGES = 12000;
  logic [2*PORT_BITS-1:0] golden [MAX_SAMPLES];
  int trace_file;
  int occupancy_file;

  initial begin
    edges = 0;
    first_state = -1;
    alarm_edge = -1;
    port_edge = -1;
    copy_edge = -1;
    copy_register = "";
    settled = 0;
    bist_seen = 0;
    bist_started = 0;
    bist_result = '0;
    reset_seen = 0;
    running = 0;
    unknown = 0;
    refused = 0;
    refused_edge = -1;
    collected = 0;
    parts = '0;
    inject_edge = 0;
    stuck_value = 0;
    golden_samples = 0;
    if (!$value$plusargs("fault_mode=%s", mode))
      mode = "none";
    void'($value$plusargs("fault_site=%d", site));
    void'($value$plusargs("fault_edge=%d", inject_edge));
    void'($value$plusargs("fault_value=%d", stuck_value));
    void'($value$plusargs("fault_samples=%d", golden_samples));
    void'($value$plusargs("fault_trace=%s", trace_name));

    if (mode == "golden") begin
      trace_file = $fopen({trace_name, ".hex"}, "w");
      occupancy_file = $fopen({trace_name, ".occupancy"}, "w");
      if (trace_file == 0 || occupancy_file == 0)
        $fatal(1, "fault monitor: cannot write %s", trace_name);
    end else if (mode == "seu") begin
      if (golden_samples <= 0 || golden_samples >= MAX_SAMPLES)
        $fatal(1, "fault monitor: golden trace of %0d samples", golden_samples);
      $readmemh({trace_name, ".hex"}, golden, 0, golden_samples - 1);
    end

    // The bench stops at its first mismatch, which can come before the alarm's
    // deadline. A run with a fault goes on instead and stops once its class is known.
    if (mode == "seu" || mode == "bist")
      dfe_ref::go_on_after_mismatch = 1;

    // a stuck vector bit is forced from the start
    if ((mode == "stuck" || mode == "bist" || mode == "startup") && is_vector(site)) begin
      vector_value = stuck_value;
      force_vector(site);
    end

    // the bench stops on an alarm it did not arm, which would hide the BIST result
    if (mode == "bist") begin
      @(posedge dfe_tb.clk);
      dfe_tb.lockstep_armed = 1;
    end
  end

  // A stuck register holds its value from the start, so that a two-state start cannot
  // give it one edge of another value before the first write below.
  initial begin
    #0.001;
    if ((mode == "stuck" || mode == "bist" || mode == "startup") && !is_vector(site))
      write_register(site, 0, stuck_value);
  end

  // registers, 10 ps after each edge
  // A stuck register is written again after every edge. Nothing in the clk domain
  // samples it in those 10 ps, so it behaves as a stuck flop output.
  always @(posedge dfe_tb.clk) begin
    #0.01;
    if (mode == "seu" && !is_vector(site) && edges == inject_edge) begin
      write_register(site, 1, 0);
      first_state = inject_edge;
    end
    if (mode == "seu" && is_vector(site) && edges == inject_edge + 1)
      release_vector(site);
    if ((mode == "stuck" || mode == "bist" || mode == "startup") && !is_vector(site))
      write_register(site, 0, stuck_value);
  end

  // A hex digit of partly unknown bits reads back as wholly unknown, so each sample
  // is kept as a mask of its unknown bits beside its known ones.
  function automatic logic [2*PORT_BITS-1:0] sample(logic [PORT_BITS-1:0] value);
    logic [PORT_BITS-1:0] unknown;
    logic [PORT_BITS-1:0] high;
    for (int i = 0; i < PORT_BITS; i++) begin
      unknown[i] = $isunknown(value[i]);
      high[i] = value[i] === 1'b1;
    end
    return {unknown, high};
  endfunction

  // ports just before each edge
  // The count goes up in the same step as the sample, so a $finish of the bench at
  // this edge leaves both or neither. The other readers of edges wait 10 ps or half a cycle.
  always @(posedge dfe_tb.clk) begin
    if (mode == "golden") begin
      $fwrite(trace_file, "%h\n", sample(ports));
    end else if (mode == "seu" && port_edge < 0) begin
      if (edges >= golden_samples || sample(ports) != golden[edges])
        port_edge = edges + 1;
    end
    edges = edges + 1;
  end

  always @(negedge dfe_tb.clk) begin
    // vectors are forced against their settled value for one cycle
    if (mode == "seu" && is_vector(site) && edges == inject_edge) begin
      vector_value = !read_vector(site);
      force_vector(site);
      first_state = inject_edge + 1;
    end

    if (mode == "golden")
      $fwrite(occupancy_file, "%0d %0d\n", edges, dfe_tb.dut.occupancy);

    // A two-state start leaves arbitrary values until the core reset, so outputs are
    // read only once the core has been in reset and left it.
    if (dfe_tb.dut.rst_core_n === 1'b0)
      reset_seen = 1;
    running = reset_seen && dfe_tb.dut.rst_core_n === 1'b1;

    if (running && dfe_tb.dut.fault_lockstep === 1'b1 && alarm_edge < 0)
      alarm_edge = edges;
    if (running && dfe_tb.dut.bist_busy === 1'b1)
      bist_started = 1;
    if (running && dfe_tb.dut.bist_done === 1'b1 && !bist_seen) begin
      bist_seen = 1;
      bist_result = dfe_tb.dut.bist_result;
      if ($isunknown(bist_result))
        unknown = 1;
    end

    // outcomes that four states leave open
    if (running && (mode == "bist" || mode == "startup") && $isunknown({dfe_tb.dut.fault_lockstep, dfe_tb.dut.bist_done}))
      unknown = 1;

    // a BIST start refused because the alarm is set
    if (running && mode == "bist" && dfe_tb.dut.u_ahb_regs.start_request === 1'b1) begin
      if ($isunknown(dfe_tb.dut.u_ahb_regs.start_refused))
        unknown = 1;
      else if (dfe_tb.dut.u_ahb_regs.start_refused && !refused) begin
        refused = 1;
        refused_edge = edges;
      end
    end

    // the parts of the pattern result, as the result register takes them
    if (running && mode == "bist" && !collected && dfe_tb.dut.u_mbist_ctrl.state == dfe_tb.dut.u_mbist_ctrl.COLLECT) begin
      collected = 1;
      parts = {dfe_tb.dut.u_lockstep.pat_fail_q, dfe_tb.dut.u_lockstep.test_fail_q, dfe_tb.dut.u_lockstep.env_fail_q,
               dfe_tb.dut.u_mbist_ctrl.timeout};
    end

    // the copies are compared once the main copy has left reset two edges ago
    settled = dfe_tb.dut.u_sched_main.rst_n ? settled + 1 : 0;
    if (mode == "stuck" && settled > 3 && copy_edge < 0) begin
      copy_register = copy_difference();
      if (copy_register != "")
        copy_edge = edges;
    end

    // stop once the class is known
    // Ports that leave the trace with no alarm and no bench mismatch can be a legal
    // reordering, so such a run goes on and the bench judges it at the end.
    if (mode == "seu" && first_state >= 0) begin
      if (alarm_edge >= 0 || (port_edge >= 0 && edges > first_state + 6 && dfe_ref::mismatches > 0))
        $finish;
      if (edges > golden_samples + MAX_OVERRUN)
        $finish;
    end
    if (mode == "bist" && (bist_seen && dfe_ref::mismatches > 0 || edges > BIST_EDGES))
      $finish;
    if (mode == "bist" && refused && edges > refused_edge + 20)
      $finish;
    if (mode == "startup" && edges > STARTUP_EDGES)
      $finish;
    if (mode == "stuck" && (alarm_edge >= 0 || copy_edge >= 0))
      $finish;
  end

  final begin
    bit idle;
    if (mode == "seu") begin
      copy_register = copy_difference();
      if (copy_register != "")
        copy_edge = edges;
    end
    idle = dfe_tb.dut.u_sched_main.valid_q == '0 && dfe_tb.dut.u_sched_check.valid_q == '0;
    if (mode == "golden") begin
      $fclose(trace_file);
      $fclose(occupancy_file);
    end
    $display("FAULT mode %s site %0d first %0d alarm %0d port %0d copy %0d register %s edges %0d idle %0d bench %0d bist %0d started %0d result %05h unknown %0d refused %0d parts %b",
             mode, site, first_state, alarm_edge, port_edge, copy_edge, copy_register == "" ? "-" : copy_register,
             edges, idle, dfe_tb.passed && dfe_ref::mismatches == 0, bist_seen, bist_started, bist_result, unknown,
             refused, parts);
  end

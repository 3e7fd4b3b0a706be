module dfe_tb_backend (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         be_cmd_valid,
  output logic         be_cmd_ready,
  input  logic         be_cmd_write,
  input  logic [33:0]  be_cmd_addr,
  input  logic [7:0]   be_cmd_tag,
  input  logic [3:0]   be_cmd_mask,

  input  logic         be_wvalid,
  output logic         be_wready,
  input  logic [255:0] be_wdata,
  input  logic [31:0]  be_wcheck,
  input  logic         be_wlast,

  output logic         be_rvalid,
  input  logic         be_rready,
  output logic [255:0] be_rdata,
  output logic [31:0]  be_rcheck,
  output logic [7:0]   be_rtag,
  output logic         be_rlast,

  output logic [31:0]  be_bank_ready
);
  import dfe_ref::*;

  typedef struct {
    logic        write;
    logic [33:0] addr;
    logic [7:0]  tag;
    logic [3:0]  mask;
    longint      accepted;
  } command_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  check;
    logic [7:0]   tag;
    logic         last;
  } beat_t;

  line_data_t  memory[logic [33:0]];
  line_check_t checks[logic [33:0]];

  command_t commands[$];
  beat_t    write_beats[$];
  beat_t    returns[$];

  // knobs: percentages of cycles with ready or valid held low, read latency, bank busy time
  int     cmd_stall;
  int     w_stall;
  int     r_gap;
  int     read_latency;
  int     rmw_latency;
  int     bank_busy;
  int     w_beats_allowed;  // -1 for no limit
  bit     hold_cmd;
  bit     hold_w;
  bit     hold_r;
  bit     reset_drive;
  logic [31:0] bank_forced_low;
  int     bank_random;

  longint cycle;
  int     busy_left[32];
  int     executed_reads;
  int     executed_writes;

  initial begin
    be_cmd_ready = 0;
    be_wready = 0;
    be_rvalid = 0;
    be_rdata = '0;
    be_rcheck = '0;
    be_rtag = '0;
    be_rlast = 0;
    be_bank_ready = '1;
    cmd_stall = 0;
    w_stall = 0;
    r_gap = 0;
    read_latency = 12;
    rmw_latency = 0;
    bank_busy = 0;
    w_beats_allowed = -1;
    hold_cmd = 0;
    hold_w = 0;
    hold_r = 0;
    reset_drive = 0;
    bank_forced_low = '0;
    bank_random = 0;
    cycle = 0;
    executed_reads = 0;
    executed_writes = 0;
    foreach (busy_left[i])
      busy_left[i] = 0;
  end

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic line_data_t peek_data(logic [33:0] line);
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  function automatic line_check_t peek_check(logic [33:0] line);
    if (checks.exists(line))
      return checks[line];
    return '0;
  endfunction

  function automatic void poke(logic [33:0] line, line_data_t data, line_check_t check);
    memory[line] = data;
    checks[line] = check;
  endfunction

  // stored bit flips, as a DRAM error would leave them
  function automatic void corrupt(logic [33:0] line, int word, logic [63:0] data_flips, logic [7:0] check_flips);
    if (!memory.exists(line)) begin
      memory[line] = '0;
      checks[line] = '0;
    end
    memory[line][64*word +: 64] ^= data_flips;
    checks[line][8*word +: 8] ^= check_flips;
  endfunction

  function automatic void load_model(dfe_model model);
    model.axi_mem.delete();
    model.axi_unknown.delete();
    foreach (memory[line])
      model.axi_mem[line] = model.decode_line(memory[line], checks[line]);
  endfunction

  // every line written over AXI holds the model's data, after correction
  function automatic int check_model(dfe_model model);
    line_data_t stored;
    int count;
    count = 0;
    foreach (model.axi_mem[line]) begin
      if (model.axi_unknown.exists(line))
        continue;
      stored = model.decode_line(peek_data(line), peek_check(line));
      if (stored != model.axi_mem[line])
        mismatch("back-end memory", $sformatf("line 0x%09h = %h", line, model.axi_mem[line]), $sformatf("%h", stored));
      count++;
    end
    return count;
  endfunction

  function automatic int pending();
    return commands.size() + write_beats.size() + returns.size() + int'(be_rvalid);
  endfunction

  function automatic void flush();
    commands.delete();
    write_beats.delete();
    returns.delete();
  endfunction

  function automatic void execute();
    command_t head;
    beat_t beat;
    while (commands.size() > 0) begin
      head = commands[0];
      if (head.write) begin
        if (write_beats.size() < 2)
          return;
        if (!memory.exists(head.addr)) begin
          memory[head.addr] = '0;
          checks[head.addr] = '0;
        end
        for (int b = 0; b < 2; b++) begin
          beat = write_beats.pop_front();
          for (int j = 0; j < 4; j++) begin
            int w;
            w = 4 * b + j;
            if (head.mask[w / 2]) begin
              memory[head.addr][64*w +: 64] = beat.data[64*j +: 64];
              checks[head.addr][8*w +: 8] = beat.check[8*j +: 8];
            end
          end
        end
        executed_writes++;
      end else begin
        if (cycle < head.accepted + read_latency + (head.tag[7] ? rmw_latency : 0))
          return;
        for (int b = 0; b < 2; b++) begin
          line_data_t data;
          line_check_t check;
          data = peek_data(head.addr);
          check = peek_check(head.addr);
          beat.data = data[256*b +: 256];
          beat.check = check[32*b +: 32];
          beat.tag = head.tag;
          beat.last = (b == 1);
          returns.push_back(beat);
        end
        executed_reads++;
      end
      void'(commands.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      be_cmd_ready <= reset_drive;
      be_wready <= reset_drive;
      be_rvalid <= reset_drive;
      be_rlast <= 0;
      foreach (busy_left[i])
        busy_left[i] = 0;
    end else begin
      beat_t beat;
      if (be_cmd_valid && be_cmd_ready) begin
        command_t command;
        command.write = be_cmd_write;
        command.addr = be_cmd_addr;
        command.tag = be_cmd_tag;
        command.mask = be_cmd_mask;
        command.accepted = cycle;
        commands.push_back(command);
        busy_left[be_cmd_addr[4:0]] = bank_busy;
      end
      if (be_wvalid && be_wready) begin
        beat.data = be_wdata;
        beat.check = be_wcheck;
        beat.tag = '0;
        beat.last = be_wlast;
        write_beats.push_back(beat);
        if (w_beats_allowed > 0)
          w_beats_allowed--;
      end
      execute();

      if (!be_rvalid || be_rready) begin
        if (returns.size() > 0 && !hold_r && !chance(r_gap)) begin
          beat = returns.pop_front();
          be_rvalid <= 1;
          be_rdata <= beat.data;
          be_rcheck <= beat.check;
          be_rtag <= beat.tag;
          be_rlast <= beat.last;
        end else begin
          be_rvalid <= 0;
        end
      end

      be_cmd_ready <= !hold_cmd && !chance(cmd_stall) && commands.size() < 64;
      be_wready <= !hold_w && !chance(w_stall) && w_beats_allowed != 0;

      for (int b = 0; b < 32; b++) begin
        if (busy_left[b] > 0)
          busy_left[b]--;
        be_bank_ready[b] <= busy_left[b] == 0 && !bank_forced_low[b] && !chance(bank_random);
      end
    end
  end

endmodule

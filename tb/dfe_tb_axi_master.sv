module dfe_tb_axi_master (
  input  logic         clk,
  input  logic         rst_n,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [39:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,

  output logic         wvalid,
  input  logic         wready,
  output logic [255:0] wdata,
  output logic [31:0]  wstrb,
  output logic         wlast,

  input  logic         bvalid,
  output logic         bready,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [39:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,

  input  logic         rvalid,
  output logic         rready,
  input  logic         rlast
);
  import dfe_ref::*;

  axi_stream stream;

  // percentages of idle cycles on the driven channels and of stalls on the responses
  int aw_gap;
  int w_gap;
  int ar_gap;
  int b_stall;
  int r_stall;
  bit hold_aw;
  bit hold_w;
  bit hold_ar;
  bit hold_b;
  bit hold_r;
  bit reset_drive;
  bit go_on_release;

  longint cycle;

  initial begin
    awvalid = 0;
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    wvalid = 0;
    wdata = '0;
    wstrb = '0;
    wlast = 0;
    bready = 0;
    arvalid = 0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    rready = 0;
    aw_gap = 0;
    w_gap = 0;
    ar_gap = 0;
    b_stall = 0;
    r_stall = 0;
    hold_aw = 0;
    hold_w = 0;
    hold_ar = 0;
    hold_b = 0;
    hold_r = 0;
    reset_drive = 0;
    go_on_release = 0;
    cycle = 0;
  end

  function automatic bit chance(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  function automatic int queued();
    return stream.queued() + int'(awvalid) + int'(wvalid) + int'(arvalid);
  endfunction

  // delay counts from the B that after_b waits for
  function automatic bit address_ready(address_item_t item);
    if (stream.b_done < item.after_b || stream.r_done < item.after_r || stream.aw_done < item.after_aw)
      return 0;
    if (item.delay > 0 && item.after_b > 0)
      return cycle >= stream.b_time[item.after_b - 1] + item.delay;
    return 1;
  endfunction

  function automatic bit write_ready(write_item_t item);
    if (stream.r_done < item.after_r)
      return 0;
    if (item.hold == 0)
      return 1;
    if (!stream.aw_time.exists(item.aw_index))
      return 0;
    return cycle >= stream.aw_time[item.aw_index] + item.hold;
  endfunction

  task automatic drive_aw();
    address_item_t item;
    item = stream.aw.pop_front();
    awvalid <= 1;
    awid <= item.id;
    awaddr <= item.addr;
    awlen <= item.len;
    awsize <= item.size;
    awburst <= item.burst;
  endtask

  task automatic drive_ar();
    address_item_t item;
    item = stream.ar.pop_front();
    arvalid <= 1;
    arid <= item.id;
    araddr <= item.addr;
    arlen <= item.len;
    arsize <= item.size;
    arburst <= item.burst;
  endtask

  task automatic drive_w();
    write_item_t item;
    item = stream.w.pop_front();
    wvalid <= 1;
    wdata <= item.data;
    wstrb <= item.strb;
    wlast <= item.last;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (reset_drive) begin
        awvalid <= 1;
        wvalid <= 1;
        arvalid <= 1;
        bready <= 1;
        rready <= 1;
      end else begin
        awvalid <= 0;
        wvalid <= 0;
        arvalid <= 0;
        bready <= 0;
        rready <= 0;
        if (go_on_release) begin
          if (stream.aw.size() > 0)
            drive_aw();
          if (stream.ar.size() > 0)
            drive_ar();
          go_on_release = 0;
        end
      end
    end else begin
      bit aw_handshake;
      bit w_handshake;
      bit ar_handshake;
      aw_handshake = awvalid && awready;
      w_handshake = wvalid && wready;
      ar_handshake = arvalid && arready;
      if (aw_handshake) begin
        stream.aw_time[stream.aw_done] = cycle;
        stream.aw_done++;
      end
      if (w_handshake)
        stream.w_done++;
      if (ar_handshake)
        stream.ar_done++;
      if (bvalid && bready) begin
        stream.b_time[stream.b_done] = cycle;
        stream.b_done++;
      end
      if (rvalid && rready && rlast)
        stream.r_done++;

      if (!awvalid || aw_handshake) begin
        if (stream.aw.size() > 0 && !hold_aw && address_ready(stream.aw[0]) && !chance(aw_gap))
          drive_aw();
        else
          awvalid <= 0;
      end

      if (!wvalid || w_handshake) begin
        if (stream.w.size() > 0 && !hold_w && write_ready(stream.w[0]) && !chance(w_gap))
          drive_w();
        else
          wvalid <= 0;
      end

      if (!arvalid || ar_handshake) begin
        if (stream.ar.size() > 0 && !hold_ar && address_ready(stream.ar[0]) && !chance(ar_gap))
          drive_ar();
        else
          arvalid <= 0;
      end

      bready <= !hold_b && !chance(b_stall);
      rready <= !hold_r && !chance(r_stall);
    end
  end

endmodule

module dfe_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef struct {
    int          ticket;
    logic        write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [31:0] data;
  } request_t;

  request_t queue[$];
  request_t address_phase;
  request_t data_phase;
  bit       address_active;
  bit       data_active;
  bit       error_first_seen;

  // outcome per request: 1 done, 2 aborted by hresetn
  int          outcome[int];
  logic        response[int];
  logic [31:0] read_data[int];
  bit          error_shape_bad[int];
  real         address_edge_time[int];

  int  next_sequence;
  bit  go_on_release;
  int  gap;

  assign hready = hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    address_active = 0;
    data_active = 0;
    error_first_seen = 0;
    next_sequence = 0;
    go_on_release = 0;
    gap = 0;
  end

  function automatic int push(logic write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    request_t request;
    request.ticket = next_sequence++;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.data = data;
    queue.push_back(request);
    return request.ticket;
  endfunction

  function automatic bit finished(int ticket);
    return outcome.exists(ticket);
  endfunction

  function automatic int outcome_of(int ticket);
    return outcome[ticket];
  endfunction

  function automatic logic response_of(int ticket);
    return response[ticket];
  endfunction

  function automatic logic [31:0] data_of(int ticket);
    return read_data[ticket];
  endfunction

  function automatic bit shape_bad(int ticket);
    return error_shape_bad[ticket];
  endfunction

  function automatic real address_time_of(int ticket);
    if (address_edge_time.exists(ticket))
      return address_edge_time[ticket];
    return -1.0;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !address_active && !data_active;
  endfunction

  task automatic present(request_t request);
    address_phase = request;
    address_active = 1;
    hsel <= 1;
    haddr <= request.addr;
    htrans <= 2'b10;
    hwrite <= request.write;
    hsize <= request.size;
  endtask

  task automatic present_idle();
    address_active = 0;
    hsel <= 0;
    htrans <= 2'b00;
  endtask

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (data_active)
        outcome[data_phase.ticket] = 2;
      data_active = 0;
      error_first_seen = 0;
      if (go_on_release) begin
        if (!address_active && queue.size() > 0)
          present(queue.pop_front());
        go_on_release = 0;
      end else begin
        if (address_active)
          outcome[address_phase.ticket] = 2;
        present_idle();
      end
    end else if (hreadyout) begin
      if (data_active) begin
        outcome[data_phase.ticket] = 1;
        response[data_phase.ticket] = hresp;
        read_data[data_phase.ticket] = hrdata;
        error_shape_bad[data_phase.ticket] = hresp && !error_first_seen;
      end
      error_first_seen = 0;
      data_active = address_active;
      if (address_active) begin
        data_phase = address_phase;
        address_edge_time[address_phase.ticket] = $realtime;
        hwdata <= address_phase.data;
      end
      if (queue.size() > 0 && ($urandom_range(99) >= gap))
        present(queue.pop_front());
      else
        present_idle();
    end else begin
      if (data_active && hresp)
        error_first_seen = 1;
    end
  end

endmodule

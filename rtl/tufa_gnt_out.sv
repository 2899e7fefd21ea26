// Grant port: the output register and a 15-entry FIFO behind it, 16 grants
// in all, which is the crossbar's grant credit count.
module tufa_gnt_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        gnt_valid,
  input  logic        gnt_ready,
  output logic [63:0] gnt_data,
  output logic        credit_return,
  output logic        ev_grant,
  output logic        ev_reject
);

  localparam int DEPTH = 15;
  localparam int WIDTH = 54;

  logic [WIDTH-1:0] storage_q [DEPTH];
  logic [3:0]       read_q;
  logic [3:0]       write_q;
  logic [3:0]       count_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             transfer;
  logic             load;
  logic             from_storage;
  logic             store;
  logic             storage_enable;
  logic             storage_clk;
  logic [WIDTH-1:0] storage_head;

  assign transfer = out_valid_q & gnt_ready;
  assign load = !out_valid_q | gnt_ready;
  assign from_storage = load && count_q != 4'd0;
  assign store = push_valid && !(load && count_q == 4'd0);

  // storage
  assign storage_enable = !rst_n | push_valid;

  tufa_clock_gate u_gate (
    .clk     (clk),
    .enable  (storage_enable),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  // The entry at the write pointer is free whenever a grant can arrive, so
  // it is written on every push, and gnt_ready only decides whether the
  // pointer moves on.
  always_ff @(posedge storage_clk) begin
    if (push_valid) begin
      storage_q[write_q] <= push_data[WIDTH-1:0];
    end
  end

  // Pointer and count steps are formed ahead, so the late gnt_ready only selects.
  logic [3:0] read_step;
  logic [3:0] write_step;
  logic [3:0] count_up;
  logic [3:0] count_down;

  assign read_step = (read_q == 4'(DEPTH - 1)) ? 4'd0 : read_q + 4'd1;
  assign write_step = (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;
  assign count_up = count_q + 4'd1;
  assign count_down = count_q - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (from_storage) begin
        read_q <= read_step;
      end
      if (store) begin
        write_q <= write_step;
      end
      if (store && !from_storage) begin
        count_q <= count_up;
      end else if (from_storage && !store) begin
        count_q <= count_down;
      end
    end
  end

  always_comb begin
    storage_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_q == 4'(i)) begin
        storage_head = storage_q[i];
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= from_storage | push_valid;
    end
    if (from_storage) begin
      out_data_q <= storage_head;
    end else if (load) begin
      out_data_q <= push_data[WIDTH-1:0];
    end
  end

  assign gnt_valid = out_valid_q;
  assign gnt_data = {{(64 - WIDTH){1'b0}}, out_data_q};

  // credit and events on each transfer
  always_ff @(posedge clk) begin
    credit_return <= rst_n & transfer;
    ev_grant <= rst_n & transfer & (out_data_q[2:0] == 3'd0);
    ev_reject <= rst_n & transfer & (out_data_q[2:0] != 3'd0);
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && count_q == 4'(DEPTH)))
        else $error("grant FIFO overflow");
    end
  end

endmodule

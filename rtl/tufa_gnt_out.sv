// Grant port: the output register, a next register behind it and a 14-entry
// FIFO behind that, 16 grants in all, which is the crossbar's grant credit
// count. Both registers take their data from sources chosen by registered
// state alone, so the late gnt_ready only enables them and picks among
// pointer and count values formed ahead. A push goes to the output register
// when it is free and nothing waits, else to the next register, else to the
// FIFO.
module tufa_gnt_out (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port_rst_n,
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

  localparam int DEPTH = 14;
  localparam int WIDTH = 55;

  logic [WIDTH-1:0] storage_q [DEPTH];
  logic [3:0]       read_q;
  logic [3:0]       write_q;
  logic [3:0]       count_q;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             next_valid_q;
  logic [WIDTH-1:0] next_data_q;
  logic             transfer;
  logic             load;
  logic             stored_q;
  logic             storage_enable;
  logic             storage_clk;
  logic [WIDTH-1:0] storage_head;

  assign transfer = out_valid_q & gnt_ready;
  assign load = !out_valid_q | gnt_ready;

  // storage
  assign storage_enable = !rst_n | push_valid;

  tufa_clock_gate u_gate (
    .clk     (clk),
    .enable  (storage_enable),
    .scan_en (scan_en),
    .gclk    (storage_clk)
  );

  // The entry at the write pointer is free whenever a grant can arrive, so
  // it is written on every push, and only the pointer step depends on where
  // the push goes.
  always_ff @(posedge storage_clk) begin
    if (push_valid) begin
      storage_q[write_q] <= push_data[WIDTH-1:0];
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

  // FIFO steps for a loaded and a held output register
  logic       pop_loaded;
  logic       store_loaded;
  logic       store_held;
  logic [3:0] read_step;
  logic [3:0] write_step;
  logic [3:0] read_loaded;
  logic [3:0] write_loaded;
  logic [3:0] count_loaded;
  logic [3:0] write_held;
  logic [3:0] count_held;
  logic       next_valid_loaded;
  logic       next_valid_held;

  assign read_step = (read_q == 4'(DEPTH - 1)) ? 4'd0 : read_q + 4'd1;
  assign write_step = (write_q == 4'(DEPTH - 1)) ? 4'd0 : write_q + 4'd1;

  assign pop_loaded = next_valid_q & stored_q;
  assign store_loaded = push_valid & next_valid_q & stored_q;
  assign store_held = push_valid & next_valid_q;

  assign read_loaded = pop_loaded ? read_step : read_q;
  assign write_loaded = store_loaded ? write_step : write_q;
  assign count_loaded = (pop_loaded && !store_loaded) ? count_q - 4'd1 : count_q;
  assign write_held = store_held ? write_step : write_q;
  assign count_held = store_held ? count_q + 4'd1 : count_q;
  assign next_valid_loaded = next_valid_q & (stored_q | push_valid);
  assign next_valid_held = next_valid_q | push_valid;

  // The FIFO's non-empty flag is kept in a register of its own, because it
  // selects the source of all 55 bits of the next register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      stored_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else if (load) begin
      read_q <= read_loaded;
      write_q <= write_loaded;
      count_q <= count_loaded;
      stored_q <= count_loaded != 4'd0;
      next_valid_q <= next_valid_loaded;
    end else begin
      write_q <= write_held;
      count_q <= count_held;
      stored_q <= count_held != 4'd0;
      next_valid_q <= next_valid_held;
    end
  end

  // next register
  // It loads whenever it is empty or the output register loads. When it is
  // empty the FIFO is too, so the push is the only source then.
  always_ff @(posedge clk) begin
    if (!next_valid_q || load) begin
      next_data_q <= stored_q ? storage_head : push_data[WIDTH-1:0];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
    end else if (load) begin
      out_valid_q <= next_valid_q | push_valid;
    end
    if (load) begin
      out_data_q <= next_valid_q ? next_data_q : push_data[WIDTH-1:0];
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
      assert (!(push_valid && next_valid_q && (stored_q || !load) && count_q == 4'(DEPTH)))
        else $error("grant FIFO overflow");
      assert (!(next_valid_q && !out_valid_q && port_rst_n))
        else $error("grant next register ahead of the output register");
    end
  end

endmodule

// Bank and row of each data tone, with the bank write ports of both buffers.
module steering #(
  parameter int LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       tone_set,
  input  logic                       tone_last,
  input  logic                       a_data,
  input  logic [1:0]                 a_lane,
  input  logic [8:0]                 a_index,
  input  logic                       b_data,
  input  logic [1:0]                 b_lane,
  input  logic [8:0]                 b_index,
  input  logic [511:0]               tone_data,
  input  logic [1:0][LANES-1:0][7:0] lane_base,

  output logic [1:0][3:0]            write_en,
  output logic [3:0][7:0]            write_row,
  output logic [3:0][255:0]          write_data,

  output logic                       done,
  output logic                       done_buffer,
  output logic                       done_set
);

  // BANK AND ROW
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [7:0] base_a;
  logic [7:0] base_b;
  logic [7:0] row_a;
  logic [7:0] row_b;
  logic       collide;

  always_comb begin
    base_a = '0;
    base_b = '0;
    for (int l = 0; l < LANES; l++) begin
      if (a_lane == 2'(l)) begin
        base_a = lane_base[tone_set][l];
      end
      if (b_lane == 2'(l)) begin
        base_b = lane_base[tone_set][l];
      end
    end
  end

  assign bank_a = a_lane + a_index[1:0];
  assign bank_b = b_lane + b_index[1:0];
  assign row_a = base_a + {1'b0, a_index[8:2]};
  assign row_b = base_b + {1'b0, b_index[8:2]};
  assign collide = a_data & b_data & (bank_a == bank_b);

  // WRITE BUFFER
  logic buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= tone_last;
      if (tone_last) begin
        buffer <= ~buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    done_buffer <= buffer;
    done_set <= tone_set;
  end

  // COLLISION QUEUE
  // A collision only happens where two RU parts meet inside a beat, and the
  // next beat then writes other banks, so one entry drained in the following
  // cycle is enough for all four banks.
  logic         queued;
  logic [1:0]   queue_bank;
  logic [7:0]   queue_row;
  logic         queue_buffer;
  logic [255:0] queue_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 1'b0;
    end else begin
      queued <= collide;
    end
  end

  // The queue entry is read only in the cycle after a collision, so it loads only then.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (collide | rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_bank <= bank_b;
    queue_row <= row_b;
    queue_buffer <= buffer;
    queue_data <= tone_data[511:256];
  end

  // BANK WRITE PORTS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_en <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 2; b++) begin
          write_en[b][k] <= (queued & (queue_bank == 2'(k)) & (queue_buffer == 1'(b)))
                          | (a_data & (bank_a == 2'(k)) & (buffer == 1'(b)))
                          | (b_data & ~collide & (bank_b == 2'(k)) & (buffer == 1'(b)));
        end
      end
    end
  end

  // A bank's row and data are read only with its write enable, so each bank's port register is
  // clocked only in the cycles that set that enable in one of the buffers. This keeps the write
  // bus to both buffers still between writes.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic         load;
    logic         port_clk;

    assign load = (queued & (queue_bank == 2'(k)))
                | (a_data & (bank_a == 2'(k)))
                | (b_data & ~collide & (bank_b == 2'(k)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gclk        (port_clk)
    );

    logic [7:0]   row;
    logic [255:0] data;

    always_ff @(posedge port_clk) begin
      if (queued & (queue_bank == 2'(k))) begin
        row <= queue_row;
        data <= queue_data;
      end else if (a_data & (bank_a == 2'(k))) begin
        row <= row_a;
        data <= tone_data[255:0];
      end else begin
        row <= row_b;
        data <= tone_data[511:256];
      end
    end

    assign write_row[k] = row;
    assign write_data[k] = data;
  end

endmodule

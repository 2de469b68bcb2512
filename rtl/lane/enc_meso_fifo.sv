// Eight-word mesochronous FIFO, the storage and pointers behind both lane FIFOs
//
// Both sides count every cycle from the end of their own power-on reset, so
// the distance that the read side sets once at alignment holds through any
// later reset of either domain. The read side waits for the first
// synchronized write pointer that shows the writer counting and starts its
// read pointer three words behind the live write pointer. The Gray pointer
// and the storage-to-read-register word paths are the only crossings.
module enc_meso_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             write_clk,
  input  logic             write_por_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_por_n,
  input  logic             read_run,
  output logic [WIDTH-1:0] read_data,
  output logic             read_aligned
);

  function automatic logic [2:0] to_gray(input logic [2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // Write pointer
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_gray;

  always_ff @(posedge write_clk) begin
    if (!write_por_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer <= write_pointer + 3'd1;
      write_pointer_gray <= to_gray(write_pointer + 3'd1);
    end
  end

  // Storage, one clock gate per word
  logic [7:0] word_select;
  logic [7:0][WIDTH-1:0] storage_word;

  assign word_select = 8'b1 << write_pointer;

  for (genvar word = 0; word < 8; word++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] stored_word;

    enc_clock_gate u_word_gate (
      .clk        (write_clk),
      .enable     (word_select[word]),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored_word <= write_data;
    end

    assign storage_word[word] = stored_word;
  end

  // Read pointer and alignment
  logic [2:0] write_pointer_synced;
  logic [2:0] read_pointer;

  enc_sync #(
    .WIDTH(3)
  ) u_write_pointer_sync (
    .clk     (read_clk),
    .data_in (write_pointer_gray),
    .data_out(write_pointer_synced)
  );

  // The synchronized pointer is two read edges old when it is used, so one
  // less than it puts the read pointer three words behind the live write
  // pointer. A word written at write edge t is then read at read edge t + 3.
  always_ff @(posedge read_clk) begin
    if (!read_por_n) begin
      read_pointer <= '0;
      read_aligned <= 1'b0;
    end else if (read_aligned) begin
      read_pointer <= read_pointer + 3'd1;
    end else if (write_pointer_synced != '0) begin
      read_pointer <= from_gray(write_pointer_synced) - 3'd1;
      read_aligned <= 1'b1;
    end
  end

  // Read register
  always_ff @(posedge read_clk) begin
    if (!read_run || !read_aligned) begin
      read_data <= '0;
    end else begin
      read_data <= storage_word[read_pointer];
    end
  end

endmodule

// Four-state start-up of the mesochronous FIFO for every power-on release order
`timescale 1ns/1ps

module enc_fifo_start_tb;

  localparam real PERIOD = 0.9375;

  reg write_clk = 1'b0;
  reg read_clk = 1'b0;
  reg write_por_n = 1'b0;
  reg read_por_n = 1'b0;
  reg read_run = 1'b0;
  reg [7:0] write_data = 8'h00;
  wire [7:0] read_data;
  wire read_aligned;

  enc_meso_fifo #(
    .WIDTH(8)
  ) dut (
    .write_clk   (write_clk),
    .write_por_n (write_por_n),
    .test_enable (1'b0),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_por_n  (read_por_n),
    .read_run    (read_run),
    .read_data   (read_data),
    .read_aligned(read_aligned)
  );

  integer checks = 0;
  integer misses = 0;
  integer write_edge = 0;
  integer read_edge = 0;
  integer reference_distance = -1000;
  integer phase_percent = 50;
  integer writer_delay = 0;
  integer written_at [0:255];

  // Word n written after the writer's release carries n + 1 (the marker value
  // 0xaa is skipped), and words written in reset carry 0, like the lane's
  // invalid words.
  always @(posedge write_clk) begin
    write_edge = write_edge + 1;
    #0.2;
    write_data = write_por_n ? (write_data + ((write_data == 8'ha9) ? 8'd2 : 8'd1)) : 8'd0;
    written_at[write_data] = write_edge + 1;
  end

  always @(posedge read_clk) begin
    read_edge = read_edge + 1;
  end

  task automatic note_miss(input string text);
    begin
      misses = misses + 1;
      if (misses <= 10) $display("MISS %0s", text);
    end
  endtask

  // One power-on, with the writer released writer_delay cycles after the
  // reader (before it when negative), and 52 reads judged
  task automatic power_on(input integer delay_value);
    integer k;
    integer first_word;
    integer distance;
    reg [7:0] previous;
    reg started;
    begin
      writer_delay = delay_value;
      write_por_n = 1'b0;
      read_por_n = 1'b0;
      read_run = 1'b0;
      repeat (20) @(posedge write_clk);
      #0.3;
      if (writer_delay >= 0) begin
        read_por_n = 1'b1;
        read_run = 1'b1;
        repeat (writer_delay) @(posedge write_clk);
        #0.3;
        write_por_n = 1'b1;
      end else begin
        write_por_n = 1'b1;
        repeat (-writer_delay) @(posedge write_clk);
        #0.3;
        read_por_n = 1'b1;
        read_run = 1'b1;
      end
      started = 1'b0;
      first_word = -1;
      for (k = 0; k < 52; k = k + 1) begin
        @(posedge read_clk);
        #0.1;
        checks = checks + 1;
        if (^read_data === 1'bx || read_aligned === 1'bx || read_data === 8'haa)
          note_miss($sformatf("phase %0d%% writer delay %0d: read word %b, aligned %b", phase_percent, writer_delay, read_data, read_aligned));
        if (read_aligned && started && read_data !== 8'd0 && previous !== 8'd0 && read_data !== previous + 8'd1
            && !(previous == 8'ha9 && read_data == 8'hab))
          note_miss($sformatf("phase %0d%% writer delay %0d: word %0d after %0d", phase_percent, writer_delay, read_data, previous));
        if (read_aligned && read_data !== 8'd0 && first_word < 0) begin
          first_word = read_data;
          distance = read_edge - written_at[read_data];
          if (reference_distance == -1000) reference_distance = distance;
          else if (distance !== reference_distance)
            note_miss($sformatf("phase %0d%% writer delay %0d: read %0d edges after the write, first power-on %0d", phase_percent, writer_delay, distance, reference_distance));
        end
        started = read_aligned;
        previous = read_data;
      end
      if (first_word < 0) note_miss($sformatf("phase %0d%% writer delay %0d: no word read", phase_percent, writer_delay));
    end
  endtask

  initial begin
    #5.0;
    forever begin
      write_clk = 1'b1;
      #(PERIOD / 2.0);
      write_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    if (!$value$plusargs("phase=%d", phase_percent)) phase_percent = 50;
    #(5.0 + phase_percent * PERIOD / 100.0);
    forever begin
      read_clk = 1'b1;
      #(PERIOD / 2.0);
      read_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // Storage that no write has reached holds a marker. The unknown enables of
  // the clock gates in the first cycles write every word once in four-state
  // simulation, so an undefined word would otherwise read as zero.
  initial begin : power_up_contents
    #12.0;
    dut.g_word[0].stored_word = 8'haa;
    dut.g_word[1].stored_word = 8'haa;
    dut.g_word[2].stored_word = 8'haa;
    dut.g_word[3].stored_word = 8'haa;
    dut.g_word[4].stored_word = 8'haa;
    dut.g_word[5].stored_word = 8'haa;
    dut.g_word[6].stored_word = 8'haa;
    dut.g_word[7].stored_word = 8'haa;
  end

  initial begin : run
    integer l;
    // The first power-on meets storage that was never written
    for (l = 0; l <= 12; l = l + 1) power_on(l);
    for (l = -1; l >= -6; l = l - 1) power_on(l);
    $display("%0d reads judged over 19 release orders, %0d misses, latency %0d read edges", checks, misses, reference_distance);
    if (misses == 0) $display("REVIEW PASS fifo_start");
    else $display("REVIEW FAIL fifo_start");
    $finish;
  end

endmodule

// Feeder: streams the oldest full slot of the segment buffer into its tile, once
// per high period of rec_ready. It reserves the buffer, waits HOLD_LEAD cycles
// and reads words MAX_SEGMENTS down to 0 on consecutive cycles, so the header
// goes last. The burst sequencer runs on a clock that the column stall closes
// one cycle ahead of the tile's freeze, and the capture register runs free, so
// no read is in flight when the freeze lands.
module sdm_feeder
  import sdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall_column,
  input  logic         header_written,
  input  logic         rec_ready,
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  output logic [127:0] rec_data,
  output logic         rec_valid,
  output logic         rec_header,
  output logic [15:0]  rec_scale,
  output logic         reserved,
  output logic         slot_released
);

  logic       stall_q;
  logic       ready_q;
  logic       ready_previous;
  logic       ready_seen;
  logic [4:0] full_slots;
  logic       sequencer_clk;
  logic       armed;
  logic       reading;
  logic [4:0] lead;
  logic [3:0] word;
  logic [3:0] slot;
  logic       start;
  logic       last_read;
  logic       read_done;
  logic       header_done;

  // tile-side view
  // stall_q matches the tile's own stall register, so ready_q and
  // ready_previous advance exactly when the tile's rec_ready register does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= 1'b0;
      ready_q <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      stall_q <= stall_column;
      if (!stall_q) begin
        ready_q <= rec_ready;
        ready_previous <= ready_q;
      end
    end
  end

  // The sequencer resumes one cycle before the tile does. On that first cycle the
  // tile-side view is one step ahead of it, so it takes the older value.
  assign ready_seen = stall_q ? ready_previous : ready_q;

  // burst sequencer
  sdm_clock_gate u_gate (
    .clk       (clk),
    .enable    (!stall_column || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequencer_clk)
  );

  assign start = !reserved && armed && ready_seen && (full_slots != 5'd0);
  assign last_read = reading && (word == 4'd0);

  always_ff @(posedge sequencer_clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
      reserved <= 1'b0;
      reading <= 1'b0;
      lead <= 5'd0;
      word <= 4'd0;
      slot <= 4'd0;
    end else begin
      if (!ready_seen) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end

      if (start) begin
        reserved <= 1'b1;
        lead <= 5'(HOLD_LEAD - 2);
      end else if (reserved && !reading) begin
        if (lead == 5'd0) begin
          reading <= 1'b1;
          word <= 4'(MAX_SEGMENTS);
        end else begin
          lead <= lead - 5'd1;
        end
      end else if (last_read) begin
        reading <= 1'b0;
        reserved <= 1'b0;
        slot <= slot + 4'd1;
      end else if (reading) begin
        word <= word - 4'd1;
      end
    end
  end

  assign read_enable = reading && !stall_column;
  assign read_address = {slot, word};

  // slot accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_slots <= 5'd0;
      slot_released <= 1'b0;
    end else begin
      full_slots <= full_slots + 5'(header_written) - 5'(start && !stall_column);
      slot_released <= last_read && !stall_column;
    end
  end

  // capture register, outside the stall
  // While stall_q is high the tile's input register is frozen, so a captured
  // record stays here until the tile takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      header_done <= 1'b0;
      rec_valid <= 1'b0;
      rec_header <= 1'b0;
    end else begin
      read_done <= read_enable;
      header_done <= read_enable && (word == 4'd0);
      if (read_done) begin
        rec_valid <= 1'b1;
        rec_header <= header_done;
      end else if (!stall_q) begin
        rec_valid <= 1'b0;
        rec_header <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rec_data <= read_data;
    end
  end

  assign rec_scale = rec_data[15:0];

endmodule

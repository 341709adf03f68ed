// Core registers: serves one access at a time from the AXI4-Lite slave over a
// four-phase request and acknowledge pair. A request is taken only after the
// request line has been seen low, so nothing left over from a reset on either
// side is served twice. A width write runs the divider and acknowledges once the
// width and its scale are written together.
module sdm_core_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_data,
  input  logic [3:0]   request_strobe,
  output logic         acknowledge,
  output logic         busy,
  output logic         response_error,
  output logic [31:0]  response_data,
  output logic         core_ready,
  output logic [7:0]   tile_enable,
  output logic [255:0] scales,
  input  logic         stall_request,
  input  logic [7:0]   lists_queued,
  input  logic         list_accepted,
  input  logic [1:0]   lists_malformed,
  input  logic [3:0]   alphas_sent,
  input  logic         stall_cycle
);

  // word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] TILE_ENABLE = 10'h002;
  localparam logic [5:0] FEATHER_WIDTH = 6'h01;
  localparam logic [7:0] COUNTERS = 8'h10;

  logic        armed;
  logic        dividing;
  logic [3:0]  width_index;
  logic [10:0] width [16];
  logic [10:0] new_width;
  logic [10:0] pending_width;
  logic [31:0] bins_accepted;
  logic [31:0] alphas_total;
  logic [31:0] stall_cycles;
  logic [31:0] malformed_lists;
  logic        clear_counters;
  logic        take;
  logic        is_width;
  logic        is_counter;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_error;
  logic        divider_start;
  logic        divider_busy;
  logic        divider_done;
  logic [15:0] divider_scale;
  logic        unused_bits;

  assign unused_bits = ^{request_data[31:11], request_strobe[3:2]};
  assign take = request && armed && !busy;
  assign is_width = request_address[9:4] == FEATHER_WIDTH;
  assign is_counter = request_address[9:2] == COUNTERS;

  // read mux
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (is_width) begin
      read_value = {21'd0, width[request_address[3:0]]};
    end else if (is_counter) begin
      case (request_address[1:0])
        2'd0: read_value = bins_accepted;
        2'd1: read_value = alphas_total;
        2'd2: read_value = stall_cycles;
        default: read_value = malformed_lists;
      endcase
    end else if (request_address == STATUS) begin
      read_value = {16'd0, lists_queued, 6'd0, divider_busy, stall_request};
    end else if (request_address == TILE_ENABLE) begin
      read_value = {24'd0, tile_enable};
    end else if (request_address != CONTROL) begin
      read_error = 1'b1;
    end
  end

  assign write_error = !is_width && (request_address != CONTROL) && (request_address != TILE_ENABLE);

  // bytes with a low strobe keep their value
  assign new_width[7:0] = request_strobe[0] ? request_data[7:0] : width[request_address[3:0]][7:0];
  assign new_width[10:8] = request_strobe[1] ? request_data[10:8] : width[request_address[3:0]][10:8];

  assign divider_start = take && request_write && is_width;
  assign clear_counters = take && request_write && (request_address == CONTROL) && request_strobe[0] && request_data[0];

  sdm_divider u_divider (
    .clk   (clk),
    .rst_n (rst_n),
    .start (divider_start),
    .width (pending_width),
    .busy  (divider_busy),
    .done  (divider_done),
    .scale (divider_scale)
  );

  // access handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      dividing <= 1'b0;
      response_error <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!request) begin
        armed <= 1'b1;
      end

      if (take) begin
        armed <= 1'b0;
        busy <= 1'b1;
        if (request_write && is_width) begin
          dividing <= 1'b1;
        end else begin
          acknowledge <= 1'b1;
        end
        response_error <= request_write ? write_error : read_error;
      end else if (dividing && divider_done) begin
        dividing <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request) begin
        acknowledge <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_data <= request_write ? 32'd0 : read_value;
    end
  end

  // configuration
  // A new width waits in pending_width and is written together with its scale,
  // so a reset during the division leaves both at their reset values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_enable <= 8'hFF;
      width_index <= 4'd0;
      for (int layer = 0; layer < 16; layer++) begin
        width[layer] <= 11'd16;
      end
    end else begin
      if (take && request_write && (request_address == TILE_ENABLE) && request_strobe[0]) begin
        tile_enable <= request_data[7:0];
      end
      if (divider_start) begin
        width_index <= request_address[3:0];
      end
      if (dividing && divider_done) begin
        width[width_index] <= pending_width;
      end
    end
  end

  // scale table
  // Each layer's slice has its own compare and a constant part select. A write
  // through a variable part select came out of the mutation tool's reading as an
  // out-of-range select, which zeroed the scale.
  for (genvar layer = 0; layer < 16; layer++) begin : g_scale
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        scales[16 * layer +: 16] <= 16'hFFFF;
      end else if (dividing && divider_done && (width_index == layer)) begin
        scales[16 * layer +: 16] <= divider_scale;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divider_start) begin
      pending_width <= new_width;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      bins_accepted <= 32'd0;
      alphas_total <= 32'd0;
      stall_cycles <= 32'd0;
      malformed_lists <= 32'd0;
    end else begin
      bins_accepted <= bins_accepted + 32'(list_accepted);
      alphas_total <= alphas_total + 32'(alphas_sent);
      stall_cycles <= stall_cycles + 32'(stall_cycle);
      malformed_lists <= malformed_lists + 32'(lists_malformed);
    end
  end

endmodule

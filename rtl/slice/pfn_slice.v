// ===========================================================================
// pfn_slice.v : hardened slice, point encoder and tile merge
// ===========================================================================

module pfn_slice #(
  parameter COLUMNS = 32
) (
  input  wire         clk,
  input  wire         rst_n,
  output reg          rst_done,
  input  wire         dp_valid,
  input  wire [1:0]   dp_kind,
  input  wire [7:0]   dp_addr,
  input  wire [127:0] dp_data,
  output reg          dp_credit,
  output reg          dp_idle,
  input  wire         rd_req_valid,
  input  wire [5:0]   rd_req_cell,
  input  wire         rd_req_sel,
  output wire [511:0] rd_data,
  output reg          rd_tile_done,
  output wire [2:0]   rd_merge_latency,
  input  wire         bist_start,
  output wire         bist_done,
  output wire [8:0]   bist_fail,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam KIND_CONFIG = 2'd3;

  // =========================================================================
  // Reset stage
  // =========================================================================

  reg rst_stage_n;

  always @(posedge clk)
    rst_stage_n <= rst_n;

  // The reset is used only from its edge register, in scan test as well,
  // where that register is on a chain and so stays controllable.
  wire reset = !rst_stage_n;

  always @(posedge clk) begin
    if (reset)
      rst_done <= 1'b0;
    else
      rst_done <= 1'b1;
  end

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  // =========================================================================
  // Input registers
  // =========================================================================

  reg         dispatch_valid;
  reg [1:0]   dispatch_kind;
  reg [7:0]   dispatch_address;
  reg [127:0] dispatch_data;
  reg         request_valid;
  reg [5:0]   request_cell;
  reg         request_select;
  reg         bist_request;

  always @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
      request_valid  <= 1'b0;
      bist_request   <= 1'b0;
    end else begin
      dispatch_valid <= dp_valid;
      request_valid  <= rd_req_valid;
      bist_request   <= bist_start;
    end
  end

  always @(posedge clk) begin
    dispatch_kind    <= dp_kind;
    dispatch_address <= dp_addr;
    dispatch_data    <= dp_data;
    request_cell     <= rd_req_cell;
    request_select   <= rd_req_sel;
  end

  wire entry_write  = dispatch_valid && (dispatch_kind != KIND_CONFIG);
  wire config_write = dispatch_valid && (dispatch_kind == KIND_CONFIG);

  // =========================================================================
  // Memory BIST
  // =========================================================================

  wire         bist_en;
  wire         long_ce;
  wire         long_we;
  wire [7:0]   long_addr;
  wire         long_data;
  wire         short_ce;
  wire         short_we;
  wire [5:0]   short_addr;
  wire         short_data;
  wire [127:0] point_rdata;
  wire [255:0] weight_rdata;
  wire [511:0] row_data;
  wire [511:0] bank0_data;
  wire [511:0] bank1_data;

  slice_mbist u_mbist (
    .clk          (clk),
    .reset        (reset),
    .start        (bist_request),
    .bist_en      (bist_en),
    .long_ce      (long_ce),
    .long_we      (long_we),
    .long_addr    (long_addr),
    .long_data    (long_data),
    .short_ce     (short_ce),
    .short_we     (short_we),
    .short_addr   (short_addr),
    .short_data   (short_data),
    .point_rdata  (point_rdata),
    .weight_rdata (weight_rdata),
    .queue_rdata  (row_data),
    .bank0_rdata  (bank0_data),
    .bank1_rdata  (bank1_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // =========================================================================
  // Configuration
  // =========================================================================

  wire          weight_enable;
  wire          weight_write;
  wire [5:0]    weight_address;
  wire [255:0]  weight_data;
  wire [1535:0] bias_flat;
  wire [1023:0] scale_flat;
  wire [39:0]   shifts;
  wire [4:0]    out_shift;
  wire [79:0]   offsets;
  wire [15:0]   origin_x;
  wire [15:0]   origin_y;
  wire [15:0]   pitch;

  slice_config u_config (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write          (config_write),
    .address        (dispatch_address),
    .data           (dispatch_data),
    .weight_enable  (weight_enable),
    .weight_write   (weight_write),
    .weight_address (weight_address),
    .weight_data    (weight_data),
    .weight_staged  (weight_rdata[255:128]),
    .bias_flat      (bias_flat),
    .scale_flat     (scale_flat),
    .shifts         (shifts),
    .out_shift      (out_shift),
    .offsets        (offsets),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .pitch          (pitch)
  );

  // =========================================================================
  // Point buffer
  // =========================================================================

  wire         entry_valid;
  wire [1:0]   entry_kind;
  wire [127:0] entry_data;
  wire         entry_pop;
  wire         credit;
  wire         buffer_busy;

  slice_point_buffer u_point_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (entry_write),
    .write_kind   (dispatch_kind),
    .write_data   (dispatch_data),
    .entry_valid  (entry_valid),
    .entry_kind   (entry_kind),
    .entry_data   (entry_data),
    .entry_pop    (entry_pop),
    .credit       (credit),
    .memory_rdata (point_rdata),
    .bist_en      (bist_en),
    .bist_ce      (long_ce),
    .bist_we      (long_we),
    .bist_addr    (long_addr),
    .bist_data    (long_data),
    .busy         (buffer_busy)
  );

  // =========================================================================
  // Features
  // =========================================================================

  wire        event_ready;
  wire        event_push;
  wire        event_close;
  wire [5:0]  event_cell;
  wire        point_valid;
  wire [79:0] point_features;
  wire        point_last;
  wire        point_take;
  wire        feature_busy;

  slice_feature u_feature (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_kind     (entry_kind),
    .entry_data     (entry_data),
    .entry_pop      (entry_pop),
    .shifts         (shifts),
    .offsets        (offsets),
    .origin_x       (origin_x),
    .origin_y       (origin_y),
    .pitch          (pitch),
    .event_ready    (event_ready),
    .event_push     (event_push),
    .event_close    (event_close),
    .event_cell     (event_cell),
    .point_valid    (point_valid),
    .point_features (point_features),
    .point_last     (point_last),
    .point_take     (point_take),
    .busy           (feature_busy)
  );

  // =========================================================================
  // MAC array
  // =========================================================================

  wire          capture_strobe;
  wire          capture_half;
  wire          capture_last;
  wire [1279:0] sums;
  wire          mac_busy;

  slice_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .point_valid    (point_valid),
    .point_features (point_features),
    .point_last     (point_last),
    .point_take     (point_take),
    .config_enable  (weight_enable),
    .config_write   (weight_write),
    .config_address (weight_address),
    .config_data    (weight_data),
    .bist_en        (bist_en),
    .bist_ce        (short_ce),
    .bist_we        (short_we),
    .bist_addr      (short_addr),
    .bist_data      (short_data),
    .weight_rdata   (weight_rdata),
    .capture_strobe (capture_strobe),
    .capture_half   (capture_half),
    .capture_last   (capture_last),
    .sums           (sums),
    .busy           (mac_busy)
  );

  // =========================================================================
  // Requantization
  // =========================================================================

  wire        result_valid;
  wire [2:0]  result_index;
  wire        result_half;
  wire        result_end;
  wire [31:0] results;
  wire        requant_busy;

  slice_requant u_requant (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .capture_strobe (capture_strobe),
    .capture_half   (capture_half),
    .capture_last   (capture_last),
    .sums           (sums),
    .scale_flat     (scale_flat),
    .bias_flat      (bias_flat),
    .out_shift      (out_shift),
    .result_valid   (result_valid),
    .result_index   (result_index),
    .result_half    (result_half),
    .result_end     (result_end),
    .results        (results),
    .busy           (requant_busy)
  );

  // =========================================================================
  // Running maximum
  // =========================================================================

  wire         event_full;
  wire         push_row;
  wire         push_close;
  wire [5:0]   push_cell;
  wire [511:0] push_data;
  wire         max_busy;

  slice_running_max u_running_max (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_half  (result_half),
    .result_end   (result_end),
    .results      (results),
    .event_push   (event_push),
    .event_close  (event_close),
    .event_cell   (event_cell),
    .event_full   (event_full),
    .push_row     (push_row),
    .push_close   (push_close),
    .push_cell    (push_cell),
    .push_data    (push_data),
    .busy         (max_busy)
  );

  // =========================================================================
  // Row queue
  // =========================================================================

  wire       row_space;
  wire       row_ready;
  wire       row_close;
  wire [5:0] row_cell;
  wire       row_pop;
  wire       queue_busy;

  assign event_ready = row_space && !event_full;

  slice_row_queue u_row_queue (
    .clk        (clk),
    .reset      (reset),
    .reserve    (event_push),
    .space      (row_space),
    .push_row   (push_row),
    .push_close (push_close),
    .push_cell  (push_cell),
    .push_data  (push_data),
    .head_valid (row_ready),
    .head_close (row_close),
    .head_cell  (row_cell),
    .pop        (row_pop),
    .row_data   (row_data),
    .bist_en    (bist_en),
    .bist_ce    (short_ce),
    .bist_we    (short_we),
    .bist_addr  (short_addr),
    .bist_data  (short_data),
    .busy       (queue_busy)
  );

  // =========================================================================
  // Merge
  // =========================================================================

  wire         merge_read;
  wire         merge_read_bank;
  wire [5:0]   merge_read_cell;
  wire         merge_write;
  wire         merge_write_bank;
  wire [5:0]   merge_write_cell;
  wire [511:0] merge_write_data;
  wire [127:0] cell_valid;
  wire         bank_free;
  wire         bank_free_index;
  wire         tile_done;
  wire         merge_busy;

  slice_merge u_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .row_ready       (row_ready),
    .row_close       (row_close),
    .row_cell        (row_cell),
    .row_blocked     (push_row),
    .row_pop         (row_pop),
    .row_data        (row_data),
    .tile_read       (merge_read),
    .tile_read_bank  (merge_read_bank),
    .tile_read_cell  (merge_read_cell),
    .tile_write      (merge_write),
    .tile_write_bank (merge_write_bank),
    .tile_write_cell (merge_write_cell),
    .tile_write_data (merge_write_data),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .cell_valid      (cell_valid),
    .bank_free       (bank_free),
    .bank_free_index (bank_free_index),
    .tile_done       (tile_done),
    .worst_latency   (rd_merge_latency),
    .busy            (merge_busy)
  );

  // =========================================================================
  // Tile banks
  // =========================================================================

  wire       readout_read;
  wire       readout_bank;
  wire [5:0] readout_cell;

  slice_tile_buffer u_tile_buffer (
    .clk              (clk),
    .reset            (reset),
    .merge_read       (merge_read),
    .merge_read_bank  (merge_read_bank),
    .merge_read_cell  (merge_read_cell),
    .merge_write      (merge_write),
    .merge_write_bank (merge_write_bank),
    .merge_write_cell (merge_write_cell),
    .merge_write_data (merge_write_data),
    .readout_read     (readout_read),
    .readout_bank     (readout_bank),
    .readout_cell     (readout_cell),
    .bank_free        (bank_free),
    .bank_free_index  (bank_free_index),
    .bank0_data       (bank0_data),
    .bank1_data       (bank1_data),
    .cell_valid       (cell_valid),
    .bist_en          (bist_en),
    .bist_ce          (short_ce),
    .bist_we          (short_we),
    .bist_addr        (short_addr),
    .bist_data        (short_data)
  );

  // =========================================================================
  // Readout
  // =========================================================================

  slice_readout u_readout (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_cell    (request_cell),
    .request_select  (request_select),
    .tile_read       (readout_read),
    .tile_bank       (readout_bank),
    .tile_cell       (readout_cell),
    .bank0_data      (bank0_data),
    .bank1_data      (bank1_data),
    .cell_valid      (cell_valid),
    .bank_free       (bank_free),
    .bank_free_index (bank_free_index),
    .data            (rd_data)
  );

  // =========================================================================
  // Output registers
  // =========================================================================

  wire idle = !entry_write && !buffer_busy && !feature_busy && !mac_busy && !requant_busy && !max_busy && !queue_busy && !merge_busy;

  always @(posedge clk) begin
    if (reset) begin
      dp_credit    <= 1'b0;
      dp_idle      <= 1'b0;
      rd_tile_done <= 1'b0;
    end else begin
      dp_credit    <= credit;
      dp_idle      <= idle;
      rd_tile_done <= tile_done;
    end
  end

endmodule

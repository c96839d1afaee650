// Cross-vault response packer top
module accordion_rsp (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         vault0_valid,
  output wire         vault0_ready,
  input  wire [127:0] vault0_data,
  input  wire [15:0]  vault0_check,
  input  wire [8:0]   vault0_tag,
  input  wire [2:0]   vault0_beat,
  input  wire         vault0_last,
  input  wire         vault1_valid,
  output wire         vault1_ready,
  input  wire [127:0] vault1_data,
  input  wire [15:0]  vault1_check,
  input  wire [8:0]   vault1_tag,
  input  wire [2:0]   vault1_beat,
  input  wire         vault1_last,
  input  wire         vault2_valid,
  output wire         vault2_ready,
  input  wire [127:0] vault2_data,
  input  wire [15:0]  vault2_check,
  input  wire [8:0]   vault2_tag,
  input  wire [2:0]   vault2_beat,
  input  wire         vault2_last,
  input  wire         vault3_valid,
  output wire         vault3_ready,
  input  wire [127:0] vault3_data,
  input  wire [15:0]  vault3_check,
  input  wire [8:0]   vault3_tag,
  input  wire [2:0]   vault3_beat,
  input  wire         vault3_last,
  input  wire         vault4_valid,
  output wire         vault4_ready,
  input  wire [127:0] vault4_data,
  input  wire [15:0]  vault4_check,
  input  wire [8:0]   vault4_tag,
  input  wire [2:0]   vault4_beat,
  input  wire         vault4_last,
  input  wire         vault5_valid,
  output wire         vault5_ready,
  input  wire [127:0] vault5_data,
  input  wire [15:0]  vault5_check,
  input  wire [8:0]   vault5_tag,
  input  wire [2:0]   vault5_beat,
  input  wire         vault5_last,
  input  wire         vault6_valid,
  output wire         vault6_ready,
  input  wire [127:0] vault6_data,
  input  wire [15:0]  vault6_check,
  input  wire [8:0]   vault6_tag,
  input  wire [2:0]   vault6_beat,
  input  wire         vault6_last,
  input  wire         vault7_valid,
  output wire         vault7_ready,
  input  wire [127:0] vault7_data,
  input  wire [15:0]  vault7_check,
  input  wire [8:0]   vault7_tag,
  input  wire [2:0]   vault7_beat,
  input  wire         vault7_last,
  output wire [511:0] frame_data,
  output wire [3:0]   frame_valid,
  input  wire         frame_credit,
  input  wire         apb_clk,
  input  wire         apb_rst_n,
  input  wire         apb_sel,
  input  wire         apb_enable,
  input  wire         apb_write,
  input  wire [11:0]  apb_addr,
  input  wire [31:0]  apb_wdata,
  output wire [31:0]  apb_rdata,
  output wire         apb_ready,
  output wire         apb_slverr,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [11:0]  scan_in,
  output wire [11:0]  scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 12'd0;

  // Synchronise the main reset and pipeline it to each destination
  wire main_rst_n;
  wire core_rst_n;
  wire packer_rst_n;
  wire [7:0] port_rst_n;
  wire [2:0] landing_rst_n;
  wire [7:0] partition_rst_n;

  reset_sync u_main_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  // Give the register block, the packer block, each landing stage and each
  // vault port its own last stage, so that no single flop fans out across
  // the die
  reset_pipeline #(
    .COPIES (13)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_in  (main_rst_n),
    .rst_n_out ({landing_rst_n, port_rst_n, packer_rst_n, core_rst_n})
  );

  // Synchronise the APB reset
  wire apb_sync_rst_n;
  wire apb_core_rst_n;

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (apb_sync_rst_n)
  );

  reset_pipeline u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_sync_rst_n),
    .rst_n_out (apb_core_rst_n)
  );

  // Show clk's reset on apb_clk, asserting as soon as clk's logic is in reset
  wire main_running_apb;

  reset_sync u_main_state_sync (
    .clk       (apb_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_running_apb)
  );

  // Gather the vault ports
  wire [7:0]    pin_valid;
  wire [7:0]    pin_ready;
  wire [1023:0] pin_data;
  wire [127:0]  pin_check;
  wire [71:0]   pin_tag;
  wire [23:0]   pin_beat;
  wire [7:0]    pin_last;

  assign pin_valid[0] = vault0_valid;
  assign vault0_ready = pin_ready[0];
  assign pin_data[127:0] = vault0_data;
  assign pin_check[15:0] = vault0_check;
  assign pin_tag[8:0] = vault0_tag;
  assign pin_beat[2:0] = vault0_beat;
  assign pin_last[0] = vault0_last;
  assign pin_valid[1] = vault1_valid;
  assign vault1_ready = pin_ready[1];
  assign pin_data[255:128] = vault1_data;
  assign pin_check[31:16] = vault1_check;
  assign pin_tag[17:9] = vault1_tag;
  assign pin_beat[5:3] = vault1_beat;
  assign pin_last[1] = vault1_last;
  assign pin_valid[2] = vault2_valid;
  assign vault2_ready = pin_ready[2];
  assign pin_data[383:256] = vault2_data;
  assign pin_check[47:32] = vault2_check;
  assign pin_tag[26:18] = vault2_tag;
  assign pin_beat[8:6] = vault2_beat;
  assign pin_last[2] = vault2_last;
  assign pin_valid[3] = vault3_valid;
  assign vault3_ready = pin_ready[3];
  assign pin_data[511:384] = vault3_data;
  assign pin_check[63:48] = vault3_check;
  assign pin_tag[35:27] = vault3_tag;
  assign pin_beat[11:9] = vault3_beat;
  assign pin_last[3] = vault3_last;
  assign pin_valid[4] = vault4_valid;
  assign vault4_ready = pin_ready[4];
  assign pin_data[639:512] = vault4_data;
  assign pin_check[79:64] = vault4_check;
  assign pin_tag[44:36] = vault4_tag;
  assign pin_beat[14:12] = vault4_beat;
  assign pin_last[4] = vault4_last;
  assign pin_valid[5] = vault5_valid;
  assign vault5_ready = pin_ready[5];
  assign pin_data[767:640] = vault5_data;
  assign pin_check[95:80] = vault5_check;
  assign pin_tag[53:45] = vault5_tag;
  assign pin_beat[17:15] = vault5_beat;
  assign pin_last[5] = vault5_last;
  assign pin_valid[6] = vault6_valid;
  assign vault6_ready = pin_ready[6];
  assign pin_data[895:768] = vault6_data;
  assign pin_check[111:96] = vault6_check;
  assign pin_tag[62:54] = vault6_tag;
  assign pin_beat[20:18] = vault6_beat;
  assign pin_last[6] = vault6_last;
  assign pin_valid[7] = vault7_valid;
  assign vault7_ready = pin_ready[7];
  assign pin_data[1023:896] = vault7_data;
  assign pin_check[127:112] = vault7_check;
  assign pin_tag[71:63] = vault7_tag;
  assign pin_beat[23:21] = vault7_beat;
  assign pin_last[7] = vault7_last;

  // Configuration and access crossings
  wire        config_request;
  wire        config_ctrl;
  wire [31:0] config_weights;
  wire [7:0]  config_credit_init;
  wire        config_acknowledge;
  wire        config_loaded;
  wire        link_enable;
  wire [31:0] weights;
  wire        credit_load;
  wire [7:0]  credit_init;
  wire        access_request;
  wire [2:0]  access_operation;
  wire [4:0]  access_index;
  wire [15:0] access_value;
  wire        access_acknowledge;
  wire [15:0] access_result;

  apb_registers u_apb_registers (
    .apb_clk            (apb_clk),
    .rst_n              (apb_core_rst_n),
    .apb_rst_n_pin      (apb_rst_n),
    .apb_sel            (apb_sel),
    .apb_enable         (apb_enable),
    .apb_write          (apb_write),
    .apb_addr           (apb_addr),
    .apb_wdata          (apb_wdata),
    .apb_rdata          (apb_rdata),
    .apb_ready          (apb_ready),
    .apb_slverr         (apb_slverr),
    .main_in_reset      (~main_running_apb),
    .main_loaded        (config_loaded),
    .config_request     (config_request),
    .config_ctrl        (config_ctrl),
    .config_weights     (config_weights),
    .config_credit_init (config_credit_init),
    .config_acknowledge (config_acknowledge),
    .access_request     (access_request),
    .access_operation   (access_operation),
    .access_index       (access_index),
    .access_value       (access_value),
    .access_acknowledge (access_acknowledge),
    .access_result      (access_result)
  );

  config_crossing u_config_crossing (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .config_request     (config_request),
    .config_ctrl        (config_ctrl),
    .config_weights     (config_weights),
    .config_credit_init (config_credit_init),
    .config_acknowledge (config_acknowledge),
    .config_loaded      (config_loaded),
    .link_enable        (link_enable),
    .weights            (weights),
    .credit_load        (credit_load),
    .credit_init        (credit_init)
  );

  wire [15:0] token_pool;
  wire [7:0]  credit_count;
  wire [4:0]  counter_read_index;
  wire [15:0] counter_value;
  wire        counter_clear;
  wire [4:0]  counter_clear_index;
  wire        token_add;
  wire [15:0] token_add_value;

  request_crossing u_request_crossing (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .access_request      (access_request),
    .access_operation    (access_operation),
    .access_index        (access_index),
    .access_value        (access_value),
    .access_acknowledge  (access_acknowledge),
    .access_result       (access_result),
    .token_pool          (token_pool),
    .credit_count        (credit_count),
    .counter_read_index  (counter_read_index),
    .counter_value       (counter_value),
    .counter_clear       (counter_clear),
    .counter_clear_index (counter_clear_index),
    .token_add           (token_add),
    .token_add_value     (token_add_value)
  );

  // Partitions and their port registers
  wire [7:0]    beat_valid;
  wire [1023:0] beat_data;
  wire [127:0]  beat_check;
  wire [71:0]   beat_tag;
  wire [23:0]   beat_index;
  wire [7:0]    beat_last;
  wire [7:0]    partition_ready;
  wire [15:0]   pkt_start;
  wire [31:0]   pkt_length0;
  wire [31:0]   pkt_length1;
  wire [31:0]   lane_grant;
  wire [4095:0] pkt_flit;
  wire [31:0]   pkt_valid;
  wire [31:0]   pkt_tail;
  wire [7:0]    event_corrected;
  wire [7:0]    event_uncorrectable;
  wire [7:0]    event_protocol;
  wire [31:0]   partition_scan_out;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : vault
      reset_pipeline u_partition_reset (
        .clk       (clk),
        .rst_n_in  (main_rst_n),
        .rst_n_out (partition_rst_n[i])
      );

      vault_port u_port (
        .clk             (clk),
        .rst_n           (port_rst_n[i]),
        .rst_n_pin       (rst_n),
        .scan_en         (scan_en),
        .config_loaded   (config_loaded),
        .vault_valid     (pin_valid[i]),
        .vault_ready     (pin_ready[i]),
        .vault_data      (pin_data[128*i +: 128]),
        .vault_check     (pin_check[16*i +: 16]),
        .vault_tag       (pin_tag[9*i +: 9]),
        .vault_beat      (pin_beat[3*i +: 3]),
        .vault_last      (pin_last[i]),
        .partition_ready (partition_ready[i]),
        .beat_valid      (beat_valid[i]),
        .beat_data       (beat_data[128*i +: 128]),
        .beat_check      (beat_check[16*i +: 16]),
        .beat_tag        (beat_tag[9*i +: 9]),
        .beat_index      (beat_index[3*i +: 3]),
        .beat_last       (beat_last[i])
      );
    end
  endgenerate

  vault_partition u_vault0 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[0]),
    .vault_id            (3'd0),
    .vault_valid         (beat_valid[0]),
    .vault_data          (beat_data[127:0]),
    .vault_check         (beat_check[15:0]),
    .vault_tag           (beat_tag[8:0]),
    .vault_beat          (beat_index[2:0]),
    .vault_last          (beat_last[0]),
    .vault_ready         (partition_ready[0]),
    .pkt_start           (pkt_start[1:0]),
    .pkt_length0         (pkt_length0[3:0]),
    .pkt_length1         (pkt_length1[3:0]),
    .pkt_lanes           (lane_grant[3:0]),
    .pkt_flit            (pkt_flit[511:0]),
    .pkt_valid           (pkt_valid[3:0]),
    .pkt_tail            (pkt_tail[3:0]),
    .event_corrected     (event_corrected[0]),
    .event_uncorrectable (event_uncorrectable[0]),
    .event_protocol      (event_protocol[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[3:0])
  );

  vault_partition u_vault1 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[1]),
    .vault_id            (3'd1),
    .vault_valid         (beat_valid[1]),
    .vault_data          (beat_data[255:128]),
    .vault_check         (beat_check[31:16]),
    .vault_tag           (beat_tag[17:9]),
    .vault_beat          (beat_index[5:3]),
    .vault_last          (beat_last[1]),
    .vault_ready         (partition_ready[1]),
    .pkt_start           (pkt_start[3:2]),
    .pkt_length0         (pkt_length0[7:4]),
    .pkt_length1         (pkt_length1[7:4]),
    .pkt_lanes           (lane_grant[7:4]),
    .pkt_flit            (pkt_flit[1023:512]),
    .pkt_valid           (pkt_valid[7:4]),
    .pkt_tail            (pkt_tail[7:4]),
    .event_corrected     (event_corrected[1]),
    .event_uncorrectable (event_uncorrectable[1]),
    .event_protocol      (event_protocol[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[7:4])
  );

  vault_partition u_vault2 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[2]),
    .vault_id            (3'd2),
    .vault_valid         (beat_valid[2]),
    .vault_data          (beat_data[383:256]),
    .vault_check         (beat_check[47:32]),
    .vault_tag           (beat_tag[26:18]),
    .vault_beat          (beat_index[8:6]),
    .vault_last          (beat_last[2]),
    .vault_ready         (partition_ready[2]),
    .pkt_start           (pkt_start[5:4]),
    .pkt_length0         (pkt_length0[11:8]),
    .pkt_length1         (pkt_length1[11:8]),
    .pkt_lanes           (lane_grant[11:8]),
    .pkt_flit            (pkt_flit[1535:1024]),
    .pkt_valid           (pkt_valid[11:8]),
    .pkt_tail            (pkt_tail[11:8]),
    .event_corrected     (event_corrected[2]),
    .event_uncorrectable (event_uncorrectable[2]),
    .event_protocol      (event_protocol[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[11:8])
  );

  vault_partition u_vault3 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[3]),
    .vault_id            (3'd3),
    .vault_valid         (beat_valid[3]),
    .vault_data          (beat_data[511:384]),
    .vault_check         (beat_check[63:48]),
    .vault_tag           (beat_tag[35:27]),
    .vault_beat          (beat_index[11:9]),
    .vault_last          (beat_last[3]),
    .vault_ready         (partition_ready[3]),
    .pkt_start           (pkt_start[7:6]),
    .pkt_length0         (pkt_length0[15:12]),
    .pkt_length1         (pkt_length1[15:12]),
    .pkt_lanes           (lane_grant[15:12]),
    .pkt_flit            (pkt_flit[2047:1536]),
    .pkt_valid           (pkt_valid[15:12]),
    .pkt_tail            (pkt_tail[15:12]),
    .event_corrected     (event_corrected[3]),
    .event_uncorrectable (event_uncorrectable[3]),
    .event_protocol      (event_protocol[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[15:12])
  );

  vault_partition u_vault4 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[4]),
    .vault_id            (3'd4),
    .vault_valid         (beat_valid[4]),
    .vault_data          (beat_data[639:512]),
    .vault_check         (beat_check[79:64]),
    .vault_tag           (beat_tag[44:36]),
    .vault_beat          (beat_index[14:12]),
    .vault_last          (beat_last[4]),
    .vault_ready         (partition_ready[4]),
    .pkt_start           (pkt_start[9:8]),
    .pkt_length0         (pkt_length0[19:16]),
    .pkt_length1         (pkt_length1[19:16]),
    .pkt_lanes           (lane_grant[19:16]),
    .pkt_flit            (pkt_flit[2559:2048]),
    .pkt_valid           (pkt_valid[19:16]),
    .pkt_tail            (pkt_tail[19:16]),
    .event_corrected     (event_corrected[4]),
    .event_uncorrectable (event_uncorrectable[4]),
    .event_protocol      (event_protocol[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[19:16])
  );

  vault_partition u_vault5 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[5]),
    .vault_id            (3'd5),
    .vault_valid         (beat_valid[5]),
    .vault_data          (beat_data[767:640]),
    .vault_check         (beat_check[95:80]),
    .vault_tag           (beat_tag[53:45]),
    .vault_beat          (beat_index[17:15]),
    .vault_last          (beat_last[5]),
    .vault_ready         (partition_ready[5]),
    .pkt_start           (pkt_start[11:10]),
    .pkt_length0         (pkt_length0[23:20]),
    .pkt_length1         (pkt_length1[23:20]),
    .pkt_lanes           (lane_grant[23:20]),
    .pkt_flit            (pkt_flit[3071:2560]),
    .pkt_valid           (pkt_valid[23:20]),
    .pkt_tail            (pkt_tail[23:20]),
    .event_corrected     (event_corrected[5]),
    .event_uncorrectable (event_uncorrectable[5]),
    .event_protocol      (event_protocol[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[23:20])
  );

  vault_partition u_vault6 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[6]),
    .vault_id            (3'd6),
    .vault_valid         (beat_valid[6]),
    .vault_data          (beat_data[895:768]),
    .vault_check         (beat_check[111:96]),
    .vault_tag           (beat_tag[62:54]),
    .vault_beat          (beat_index[20:18]),
    .vault_last          (beat_last[6]),
    .vault_ready         (partition_ready[6]),
    .pkt_start           (pkt_start[13:12]),
    .pkt_length0         (pkt_length0[27:24]),
    .pkt_length1         (pkt_length1[27:24]),
    .pkt_lanes           (lane_grant[27:24]),
    .pkt_flit            (pkt_flit[3583:3072]),
    .pkt_valid           (pkt_valid[27:24]),
    .pkt_tail            (pkt_tail[27:24]),
    .event_corrected     (event_corrected[6]),
    .event_uncorrectable (event_uncorrectable[6]),
    .event_protocol      (event_protocol[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[27:24])
  );

  vault_partition u_vault7 (
    .clk                 (clk),
    .rst_n               (partition_rst_n[7]),
    .vault_id            (3'd7),
    .vault_valid         (beat_valid[7]),
    .vault_data          (beat_data[1023:896]),
    .vault_check         (beat_check[127:112]),
    .vault_tag           (beat_tag[71:63]),
    .vault_beat          (beat_index[23:21]),
    .vault_last          (beat_last[7]),
    .vault_ready         (partition_ready[7]),
    .pkt_start           (pkt_start[15:14]),
    .pkt_length0         (pkt_length0[31:28]),
    .pkt_length1         (pkt_length1[31:28]),
    .pkt_lanes           (lane_grant[31:28]),
    .pkt_flit            (pkt_flit[4095:3584]),
    .pkt_valid           (pkt_valid[31:28]),
    .pkt_tail            (pkt_tail[31:28]),
    .event_corrected     (event_corrected[7]),
    .event_uncorrectable (event_uncorrectable[7]),
    .event_protocol      (event_protocol[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (partition_scan_out[31:28])
  );

  // Frame scheduling, credits and counters
  wire       credit_available;
  wire       frame_sent;
  wire [3:0] lane_valid;
  wire [3:0] lane_tail;

  frame_scheduler u_frame_scheduler (
    .clk              (clk),
    .rst_n            (packer_rst_n),
    .pkt_start        (pkt_start),
    .pkt_length0      (pkt_length0),
    .pkt_length1      (pkt_length1),
    .credit_available (credit_available),
    .config_loaded    (config_loaded),
    .link_enable      (link_enable),
    .weights          (weights),
    .frame_sent       (frame_sent),
    .lane_grant       (lane_grant),
    .lane_valid       (lane_valid),
    .lane_tail        (lane_tail)
  );

  credit_counter u_credit_counter (
    .clk              (clk),
    .rst_n            (packer_rst_n),
    .frame_credit     (frame_credit),
    .frame_sent       (frame_sent),
    .load             (credit_load),
    .load_value       (credit_init),
    .credit_available (credit_available),
    .credit_count     (credit_count)
  );

  error_counters u_error_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_protocol      (event_protocol),
    .clear               (counter_clear),
    .clear_index         (counter_clear_index),
    .read_index          (counter_read_index),
    .read_value          (counter_value)
  );

  // Merge the partitions' lanes and seal the tails
  wire [511:0] merged_flits;

  // Land each column's packet buses in hop registers below the column, and
  // merge the column's lanes there: column 1 holds vaults 0 and 3, column 2
  // vaults 1, 4 and 6, column 3 vaults 2, 5 and 7
  wire [1535:0] column_flits;

  lane_landing #(
    .VAULTS (2)
  ) u_landing_column1 (
    .clk          (clk),
    .rst_n        (landing_rst_n[0]),
    .scan_en      (scan_en),
    .lane_grant   ({lane_grant[15:12], lane_grant[3:0]}),
    .pkt_flit     ({pkt_flit[2047:1536], pkt_flit[511:0]}),
    .pkt_valid    ({pkt_valid[15:12], pkt_valid[3:0]}),
    .column_flits (column_flits[511:0])
  );

  lane_landing #(
    .VAULTS (3)
  ) u_landing_column2 (
    .clk          (clk),
    .rst_n        (landing_rst_n[1]),
    .scan_en      (scan_en),
    .lane_grant   ({lane_grant[27:24], lane_grant[19:16], lane_grant[7:4]}),
    .pkt_flit     ({pkt_flit[3583:3072], pkt_flit[2559:2048], pkt_flit[1023:512]}),
    .pkt_valid    ({pkt_valid[27:24], pkt_valid[19:16], pkt_valid[7:4]}),
    .column_flits (column_flits[1023:512])
  );

  lane_landing #(
    .VAULTS (3)
  ) u_landing_column3 (
    .clk          (clk),
    .rst_n        (landing_rst_n[2]),
    .scan_en      (scan_en),
    .lane_grant   ({lane_grant[31:28], lane_grant[23:20], lane_grant[11:8]}),
    .pkt_flit     ({pkt_flit[4095:3584], pkt_flit[3071:2560], pkt_flit[1535:1024]}),
    .pkt_valid    ({pkt_valid[31:28], pkt_valid[23:20], pkt_valid[11:8]}),
    .column_flits (column_flits[1535:1024])
  );

  frame_packer u_frame_packer (
    .clk          (clk),
    .rst_n        (packer_rst_n),
    .column_flits (column_flits),
    .lane_grant   (lane_grant),
    .pkt_tail     (pkt_tail),
    .merged_flits (merged_flits)
  );

  tail_sealer u_tail_sealer (
    .clk             (clk),
    .rst_n           (packer_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_tail       (lane_tail),
    .token_add       (token_add),
    .token_add_value (token_add_value),
    .token_pool      (token_pool),
    .merged_flits    (merged_flits),
    .frame_data      (frame_data),
    .frame_valid     (frame_valid)
  );

endmodule

// Vault partition
module vault_partition #(
  parameter integer SLOTS = 56
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   vault_id,
  input  wire         vault_valid,
  input  wire [127:0] vault_data,
  input  wire [15:0]  vault_check,
  input  wire [8:0]   vault_tag,
  input  wire [2:0]   vault_beat,
  input  wire         vault_last,
  output wire         vault_ready,
  output wire [1:0]   pkt_start,
  output wire [3:0]   pkt_length0,
  output wire [3:0]   pkt_length1,
  input  wire [3:0]   pkt_lanes,
  output wire [511:0] pkt_flit,
  output wire [3:0]   pkt_valid,
  output wire [3:0]   pkt_tail,
  output wire         event_corrected,
  output wire         event_uncorrectable,
  output wire         event_protocol,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  // Port registers for the reset and the vault number
  reg reset_n;
  reg [2:0] vault_number;

  always @(posedge clk) begin
    reset_n <= rst_n;
    vault_number <= vault_id;
  end

  // Scan chains are stitched in layout, and test_mode has no use below the top
  assign scan_out = 4'd0;

  wire unused_test = ^{test_mode, scan_in};

  // Input FIFO
  wire head_valid;
  wire [127:0] head_data;
  wire [15:0] head_check;
  wire [8:0] head_tag;
  wire [2:0] head_index;
  wire head_last;
  wire head_pop;
  wire stalled;

  ingest u_ingest (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .beat_valid (vault_valid),
    .beat_data  (vault_data),
    .beat_check (vault_check),
    .beat_tag   (vault_tag),
    .beat_index (vault_beat),
    .beat_last  (vault_last),
    .ready      (vault_ready),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_check (head_check),
    .head_tag   (head_tag),
    .head_index (head_index),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .stalled    (stalled)
  );

  // Slot table
  wire [SLOTS-1:0] open_slots;
  wire [SLOTS*9-1:0] tags;
  wire [SLOTS*4-1:0] counts;
  wire [SLOTS*3-1:0] flags;
  wire [SLOTS*32-1:0] crcs;
  wire cand_valid;
  wire [5:0] cand_index;
  wire [SLOTS-1:0] cand_onehot;
  wire [SLOTS-1:0] victim_onehot;
  wire alloc_consume;
  wire [SLOTS-1:0] pending_onehot;
  wire write_enable;
  wire [SLOTS-1:0] write_onehot;
  wire write_allocates;
  wire write_closes;
  wire [8:0] write_tag;
  wire [3:0] write_count;
  wire [2:0] write_flags;
  wire [31:0] write_crc;
  wire [SLOTS-1:0] release_onehot;

  slot_table #(.SLOTS(SLOTS)) u_slot_table (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable),
    .write_onehot    (write_onehot),
    .write_allocates (write_allocates),
    .write_closes    (write_closes),
    .write_tag       (write_tag),
    .write_count     (write_count),
    .write_flags     (write_flags),
    .write_crc       (write_crc),
    .release_onehot  (release_onehot),
    .alloc_consume   (alloc_consume),
    .pending_onehot  (pending_onehot),
    .cand_valid      (cand_valid),
    .cand_index      (cand_index),
    .cand_onehot     (cand_onehot),
    .victim_onehot   (victim_onehot),
    .open_slots      (open_slots),
    .tags            (tags),
    .counts          (counts),
    .flags           (flags),
    .crcs            (crcs)
  );

  // Ingest pipeline
  wire complete_valid;
  wire [5:0] complete_slot;
  wire [3:0] complete_beats;
  wire bank_write_valid;
  wire [1:0] bank_write_bank;
  wire [7:0] bank_write_row;
  wire [127:0] bank_write_data;
  wire bank_write_go;

  ingest_pipeline #(.SLOTS(SLOTS)) u_ingest_pipeline (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .vault_id            (vault_number),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_check          (head_check),
    .head_tag            (head_tag),
    .head_index          (head_index),
    .head_last           (head_last),
    .head_pop            (head_pop),
    .stalled             (stalled),
    .open_slots          (open_slots),
    .tags                (tags),
    .counts              (counts),
    .flags               (flags),
    .crcs                (crcs),
    .cand_valid          (cand_valid),
    .cand_index          (cand_index),
    .cand_onehot         (cand_onehot),
    .victim_onehot       (victim_onehot),
    .alloc_consume       (alloc_consume),
    .pending_onehot      (pending_onehot),
    .write_enable        (write_enable),
    .write_onehot        (write_onehot),
    .write_allocates     (write_allocates),
    .write_closes        (write_closes),
    .write_tag           (write_tag),
    .write_count         (write_count),
    .write_flags         (write_flags),
    .write_crc           (write_crc),
    .complete_valid      (complete_valid),
    .complete_slot       (complete_slot),
    .complete_beats      (complete_beats),
    .bank_write_valid    (bank_write_valid),
    .bank_write_bank     (bank_write_bank),
    .bank_write_row      (bank_write_row),
    .bank_write_data     (bank_write_data),
    .bank_write_go       (bank_write_go),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_protocol      (event_protocol)
  );

  // Completion queue
  wire queue_enqueue;
  wire [1:0] queue_dequeue;
  wire [5:0] queue_occupancy;
  wire [5:0] queue_first_slot;
  wire [3:0] queue_first_beats;
  wire [5:0] queue_second_slot;
  wire [3:0] queue_second_beats;

  completion_queue #(.SLOTS(SLOTS)) u_completion_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .enqueue       (queue_enqueue),
    .enqueue_slot  (complete_slot),
    .enqueue_beats (complete_beats),
    .dequeue       (queue_dequeue),
    .occupancy     (queue_occupancy),
    .first_slot    (queue_first_slot),
    .first_beats   (queue_first_beats),
    .second_slot   (queue_second_slot),
    .second_beats  (queue_second_beats)
  );

  // Drain planning
  wire [2:0] pop_count;
  wire [3:0] read_enable;
  wire [31:0] read_rows;
  wire lead_valid;
  wire lead_first;
  wire lead_end;
  wire [2:0] lead_count;
  wire [1:0] lead_bank;
  wire [18:0] lead_header;
  wire [31:0] lead_crc;
  wire follow_valid;
  wire follow_end;
  wire [2:0] follow_count;
  wire [1:0] follow_bank;
  wire [18:0] follow_header;
  wire [31:0] follow_crc;

  drain #(.SLOTS(SLOTS)) u_drain (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .vault_id           (vault_number),
    .complete_valid     (complete_valid),
    .complete_slot      (complete_slot),
    .complete_beats     (complete_beats),
    .queue_occupancy    (queue_occupancy),
    .queue_first_slot   (queue_first_slot),
    .queue_first_beats  (queue_first_beats),
    .queue_second_slot  (queue_second_slot),
    .queue_second_beats (queue_second_beats),
    .queue_enqueue      (queue_enqueue),
    .queue_dequeue      (queue_dequeue),
    .tags               (tags),
    .flags              (flags),
    .crcs               (crcs),
    .release_onehot     (release_onehot),
    .pop_count          (pop_count),
    .read_enable        (read_enable),
    .read_rows          (read_rows),
    .lead_valid         (lead_valid),
    .lead_first         (lead_first),
    .lead_end           (lead_end),
    .lead_count         (lead_count),
    .lead_bank          (lead_bank),
    .lead_header        (lead_header),
    .lead_crc           (lead_crc),
    .follow_valid       (follow_valid),
    .follow_end         (follow_end),
    .follow_count       (follow_count),
    .follow_bank        (follow_bank),
    .follow_header      (follow_header),
    .follow_crc         (follow_crc),
    .pkt_start          (pkt_start),
    .pkt_length0        (pkt_length0),
    .pkt_length1        (pkt_length1)
  );

  // Reorder banks
  wire [511:0] bank_data;

  reorder_banks u_reorder_banks (
    .clk         (clk),
    .read_enable (read_enable),
    .read_rows   (read_rows),
    .write_valid (bank_write_valid),
    .write_bank  (bank_write_bank),
    .write_row   (bank_write_row),
    .write_data  (bank_write_data),
    .write_go    (bank_write_go),
    .read_data   (bank_data)
  );

  // FLIT assembly
  wire [767:0] column_flit;
  wire [5:0] column_tail;
  wire [5:0] column_enable;
  wire [11:0] column_row;

  flit_assembly u_flit_assembly (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .lead_valid    (lead_valid),
    .lead_first    (lead_first),
    .lead_end      (lead_end),
    .lead_count    (lead_count),
    .lead_bank     (lead_bank),
    .lead_header   (lead_header),
    .lead_crc      (lead_crc),
    .follow_valid  (follow_valid),
    .follow_end    (follow_end),
    .follow_count  (follow_count),
    .follow_bank   (follow_bank),
    .follow_header (follow_header),
    .follow_crc    (follow_crc),
    .bank_data     (bank_data),
    .column_flit   (column_flit),
    .column_tail   (column_tail),
    .column_enable (column_enable),
    .column_row    (column_row)
  );

  // Prefetch buffer and lanes
  prefetch_buffer u_prefetch_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .column_flit   (column_flit),
    .column_tail   (column_tail),
    .column_enable (column_enable),
    .column_row    (column_row),
    .pkt_lanes     (pkt_lanes),
    .pop_count     (pop_count),
    .pkt_flit      (pkt_flit),
    .pkt_valid     (pkt_valid),
    .pkt_tail      (pkt_tail)
  );

endmodule

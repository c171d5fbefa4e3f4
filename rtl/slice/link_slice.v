// ============================================================================
// link_slice.v    Link slice partition
// ============================================================================
module link_slice (
    input          clk,
    input          rst_n,
    // Scan inputs are joined when the chains are stitched after synthesis
    // verilator lint_off UNUSEDSIGNAL
    input          scan_enable,
    input  [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output [3:0]   scan_out,
    input          epoch,
    input  [63:0]  rx_ctrl,
    input          rx_ctrl_valid,
    output [63:0]  tx_ctrl,
    output         tx_ctrl_valid,
    output [511:0] tx_data,
    output         tx_valid,
    output         tx_sop,
    input  [511:0] cell_data,
    input  [5:0]   cell_tag,
    input          cell_valid,
    output         cell_ready,
    input          req_valid,
    input  [9:0]   req_voq,
    input  [3:0]   req_depth,
    output [1:0]   req_release,
    input          accept_enable,
    output         acc_valid,
    output [9:0]   acc_voq,
    output [5:0]   acc_tag,
    input          void_valid,
    input  [4:0]   void_slot,
    output         ev_sent,
    output         ev_late,
    output         ev_discard
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    reg         epoch_q;
    reg         rx_valid_q;
    reg [63:0]  rx_word_q;
    reg         cell_valid_q;
    reg [5:0]   cell_tag_q;
    reg [511:0] cell_data_q;
    reg         req_valid_q;
    reg [9:0]   req_voq_q;
    reg [3:0]   req_depth_q;
    reg         accept_enable_q;
    reg         void_valid_q;
    reg [4:0]   void_slot_q;
    reg         cell_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_q         <= 1'b0;
            rx_valid_q      <= 1'b0;
            rx_word_q       <= 64'd0;
            cell_valid_q    <= 1'b0;
            cell_tag_q      <= 6'd0;
            cell_data_q     <= 512'd0;
            req_valid_q     <= 1'b0;
            req_voq_q       <= 10'd0;
            req_depth_q     <= 4'd0;
            accept_enable_q <= 1'b0;
            void_valid_q    <= 1'b0;
            void_slot_q     <= 5'd0;
        end else begin
            epoch_q         <= epoch;
            rx_valid_q      <= rx_ctrl_valid;
            rx_word_q       <= rx_ctrl;
            cell_valid_q    <= cell_valid & cell_ready_q;
            cell_tag_q      <= cell_tag;
            cell_data_q     <= cell_data;
            req_valid_q     <= req_valid;
            req_voq_q       <= req_voq;
            req_depth_q     <= req_depth;
            accept_enable_q <= accept_enable;
            void_valid_q    <= void_valid;
            void_slot_q     <= void_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Unit wiring
    // ------------------------------------------------------------------------

    wire [5:0]   timeslot;
    wire [1:0]   phase;
    wire         timeslot_known;
    wire [3:0]   grant_eligible;
    wire [27:0]  grant_rank;
    wire [39:0]  grant_voq;
    wire [3:0]   grant_late;
    wire [19:0]  grant_late_slot;
    wire [5:0]   grant_timeslot;
    wire [6:0]   pointer;
    wire         accept_valid;
    wire         accept_bind;
    wire         accept_defer;
    wire         grant_defer;
    wire         all_late;
    wire         owed_space;
    wire [9:0]   accept_voq;
    wire [4:0]   accept_slot;
    wire [5:0]   accept_timeslot;
    wire         clear_done;
    wire         running;
    wire [63:0]  taken;
    wire         entry_valid;
    wire [9:0]   entry_voq;
    wire [4:0]   entry_slot;
    wire         entry_allocated;
    wire         entry_staged;
    wire         entry_voided;
    wire         table_ce;
    wire         table_we;
    wire [5:0]   table_addr;
    wire [27:0]  table_wdata;
    wire [27:0]  table_rdata;
    wire         free_any;
    wire [4:0]   free_slot;
    wire [31:0]  late_staged;
    wire [319:0] slot_voq;
    wire         cell_expected;
    wire         staged_valid;
    wire [4:0]   staged_slot;
    wire         late_mark;
    wire [4:0]   late_mark_slot;
    wire         voq_record;
    wire         void_release;
    wire [4:0]   void_release_slot;
    wire         send_done;
    wire [4:0]   send_done_slot;
    wire         read_enable;
    wire [5:0]   read_address;
    wire [1:0]   read_beat;
    wire         idle_late;
    wire         owed_push;
    wire [9:0]   owed_voq;
    wire         pair0_ce;
    wire         pair0_we;
    wire [5:0]   pair0_addr;
    wire         pair1_ce;
    wire         pair1_we;
    wire [5:0]   pair1_addr;
    wire [511:0] write_data;
    wire [511:0] pair0_rdata;
    wire [511:0] pair1_rdata;
    wire [511:0] beat_data;
    wire [1:0]   beat_index;
    wire [31:0]  crc;

    // ------------------------------------------------------------------------
    // Grant path
    // ------------------------------------------------------------------------

    slice_grant_decoder u_decoder (
        .clk             (clk),
        .rst_n           (rst_n),
        .word_valid      (rx_valid_q),
        .word            (rx_word_q),
        .accept_enable   (accept_enable_q),
        .clear_done      (clear_done),
        .taken           (taken),
        .free_any        (free_any),
        .all_late        (all_late),
        .owed_space      (owed_space),
        .late_staged     (late_staged),
        .slot_voq        (slot_voq),
        .pointer         (pointer),
        .timeslot        (timeslot),
        .phase           (phase),
        .timeslot_known  (timeslot_known),
        .grant_eligible  (grant_eligible),
        .grant_rank      (grant_rank),
        .grant_voq       (grant_voq),
        .grant_late      (grant_late),
        .grant_late_slot (grant_late_slot),
        .grant_defer     (grant_defer),
        .grant_timeslot  (grant_timeslot)
    );

    slice_accept_arbiter u_arbiter (
        .clk             (clk),
        .rst_n           (rst_n),
        .grant_eligible  (grant_eligible),
        .grant_rank      (grant_rank),
        .grant_voq       (grant_voq),
        .grant_late      (grant_late),
        .grant_late_slot (grant_late_slot),
        .grant_defer     (grant_defer),
        .grant_timeslot  (grant_timeslot),
        .free_slot       (free_slot),
        .pointer         (pointer),
        .accept_valid    (accept_valid),
        .accept_bind     (accept_bind),
        .accept_defer    (accept_defer),
        .accept_voq      (accept_voq),
        .accept_slot     (accept_slot),
        .accept_timeslot (accept_timeslot)
    );

    // ------------------------------------------------------------------------
    // Slot state and timeslot table
    // ------------------------------------------------------------------------

    slice_slot_state u_slots (
        .clk                 (clk),
        .rst_n               (rst_n),
        .accept_valid        (accept_valid),
        .accept_bind         (accept_bind),
        .accept_defer        (accept_defer),
        .accept_slot         (accept_slot),
        .cell_slot           (cell_tag_q[4:0]),
        .cell_expected       (cell_expected),
        .staged_valid        (staged_valid),
        .staged_slot         (staged_slot),
        .entry_slot          (entry_slot),
        .entry_voq           (entry_voq),
        .entry_allocated     (entry_allocated),
        .entry_staged        (entry_staged),
        .entry_voided        (entry_voided),
        .voq_record          (voq_record),
        .late_mark           (late_mark),
        .late_mark_slot      (late_mark_slot),
        .void_release        (void_release),
        .void_release_slot   (void_release_slot),
        .send_done           (send_done),
        .send_done_slot      (send_done_slot),
        .void_valid          (void_valid_q),
        .void_slot           (void_slot_q),
        .owed_push           (owed_push),
        .owed_voq            (owed_voq),
        .free_any            (free_any),
        .free_slot           (free_slot),
        .all_late            (all_late),
        .late_staged         (late_staged),
        .slot_voq            (slot_voq)
    );

    slice_timeslot_table u_timeslots (
        .clk             (clk),
        .rst_n           (rst_n),
        .timeslot        (timeslot),
        .phase           (phase),
        .timeslot_known  (timeslot_known),
        .accept_valid    (accept_valid),
        .accept_defer    (accept_defer),
        .accept_voq      (accept_voq),
        .accept_slot     (accept_slot),
        .accept_timeslot (accept_timeslot),
        .table_ce        (table_ce),
        .table_we        (table_we),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_rdata     (table_rdata),
        .clear_done      (clear_done),
        .running         (running),
        .taken           (taken),
        .entry_valid     (entry_valid),
        .entry_voq       (entry_voq),
        .entry_slot      (entry_slot)
    );

    sram_64x28 u_table (
        .clk   (clk),
        .ce    (table_ce),
        .we    (table_we),
        .addr  (table_addr),
        .wdata (table_wdata),
        .rdata (table_rdata)
    );

    // ------------------------------------------------------------------------
    // TX control
    // ------------------------------------------------------------------------

    slice_tx_control u_tx_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .phase           (phase),
        .timeslot_known  (timeslot_known),
        .request_valid   (req_valid_q),
        .request_voq     (req_voq_q),
        .request_depth   (req_depth_q),
        .accept_valid    (accept_valid),
        .accept_defer    (accept_defer),
        .accept_voq      (accept_voq),
        .accept_timeslot (accept_timeslot),
        .owed_push       (owed_push),
        .owed_voq        (owed_voq),
        .owed_space      (owed_space),
        .tx_ctrl         (tx_ctrl),
        .tx_ctrl_valid   (tx_ctrl_valid),
        .req_release     (req_release)
    );

    // ------------------------------------------------------------------------
    // Staging buffer
    // ------------------------------------------------------------------------

    slice_stage_writer u_writer (
        .clk           (clk),
        .rst_n         (rst_n),
        .read_pair     (phase[0]),
        .epoch         (epoch_q),
        .cell_valid    (cell_valid_q),
        .cell_tag      (cell_tag_q),
        .cell_data     (cell_data_q),
        .cell_expected (cell_expected),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .staged_valid  (staged_valid),
        .staged_slot   (staged_slot),
        .discard_event (ev_discard),
        .pair0_ce      (pair0_ce),
        .pair0_we      (pair0_we),
        .pair0_addr    (pair0_addr),
        .pair1_ce      (pair1_ce),
        .pair1_we      (pair1_we),
        .pair1_addr    (pair1_addr),
        .write_data    (write_data)
    );

    // Pair 0 holds beats 0 and 2, pair 1 beats 1 and 3
    sram_64x256 u_stage0 (
        .clk   (clk),
        .ce    (pair0_ce),
        .we    (pair0_we),
        .addr  (pair0_addr),
        .wdata (write_data[255:0]),
        .rdata (pair0_rdata[255:0])
    );

    sram_64x256 u_stage1 (
        .clk   (clk),
        .ce    (pair0_ce),
        .we    (pair0_we),
        .addr  (pair0_addr),
        .wdata (write_data[511:256]),
        .rdata (pair0_rdata[511:256])
    );

    sram_64x256 u_stage2 (
        .clk   (clk),
        .ce    (pair1_ce),
        .we    (pair1_we),
        .addr  (pair1_addr),
        .wdata (write_data[255:0]),
        .rdata (pair1_rdata[255:0])
    );

    sram_64x256 u_stage3 (
        .clk   (clk),
        .ce    (pair1_ce),
        .we    (pair1_we),
        .addr  (pair1_addr),
        .wdata (write_data[511:256]),
        .rdata (pair1_rdata[511:256])
    );

    slice_stage_reader u_reader (
        .clk               (clk),
        .rst_n             (rst_n),
        .phase             (phase),
        .running           (running),
        .entry_valid       (entry_valid),
        .entry_slot        (entry_slot),
        .entry_allocated   (entry_allocated),
        .entry_staged      (entry_staged),
        .entry_voided      (entry_voided),
        .voq_record        (voq_record),
        .late_mark         (late_mark),
        .late_mark_slot    (late_mark_slot),
        .void_release      (void_release),
        .void_release_slot (void_release_slot),
        .send_done         (send_done),
        .send_done_slot    (send_done_slot),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_beat         (read_beat),
        .idle_late         (idle_late)
    );

    // ------------------------------------------------------------------------
    // Output pipeline
    // ------------------------------------------------------------------------

    slice_tx_output u_tx_output (
        .clk         (clk),
        .rst_n       (rst_n),
        .read_enable (read_enable),
        .read_beat   (read_beat),
        .idle_late   (idle_late),
        .pair0_rdata (pair0_rdata),
        .pair1_rdata (pair1_rdata),
        .beat_data   (beat_data),
        .beat_index  (beat_index),
        .crc         (crc),
        .tx_data     (tx_data),
        .tx_valid    (tx_valid),
        .tx_sop      (tx_sop),
        .ev_sent     (ev_sent),
        .ev_late     (ev_late)
    );

    slice_crc32 u_crc (
        .clk        (clk),
        .rst_n      (rst_n),
        .beat_data  (beat_data),
        .beat_index (beat_index),
        .crc        (crc)
    );

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    reg       acc_valid_q;
    reg [9:0] acc_voq_q;
    reg [5:0] acc_tag_q;

    // Binds and deferrals have no dequeue, so the grant router never sees them
    wire new_accept = accept_valid & ~accept_bind & ~accept_defer;

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_valid_q  <= 1'b0;
            acc_voq_q    <= 10'd0;
            acc_tag_q    <= 6'd0;
            cell_ready_q <= 1'b0;
        end else begin
            acc_valid_q  <= new_accept;
            acc_voq_q    <= new_accept ? accept_voq : 10'd0;
            acc_tag_q    <= new_accept ? {epoch_q, accept_slot} : 6'd0;
            cell_ready_q <= running;
        end
    end

    assign acc_valid  = acc_valid_q;
    assign acc_voq    = acc_voq_q;
    assign acc_tag    = acc_tag_q;
    assign cell_ready = cell_ready_q;

    // Chains are stitched after synthesis
    assign scan_out = 4'b0000;

endmodule

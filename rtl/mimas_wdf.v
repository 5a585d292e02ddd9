// Mimas-WDF top level

module mimas_wdf #(
    parameter NUM_QP = 32
) (
    // West: read responses
    input  wire         rsp_valid,
    output wire         rsp_ready,
    input  wire [255:0] rsp_data,
    input  wire [31:0]  rsp_parity,
    input  wire [6:0]   rsp_qp,
    input  wire         rsp_last,
    input  wire         rsp_qp_parity,

    // South: commands and descriptors
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [159:0] cmd_data,
    input  wire [19:0]  cmd_parity,
    output wire         desc_valid,
    input  wire         desc_ready,
    output wire [127:0] desc_data,
    output wire [15:0]  desc_parity,

    // East: drain and completions
    output wire         drain_valid,
    input  wire         drain_ready,
    output wire [255:0] drain_data,
    output wire [31:0]  drain_parity,
    output wire [7:0]   drain_tag,
    output wire         drain_last,
    output wire         drain_tag_parity,
    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [31:0]  cpl_data,
    output wire [3:0]   cpl_parity,

    // North: register ring
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    output wire         ring_in_ready,
    input  wire [15:0]  ring_in_data,
    input  wire [1:0]   ring_in_parity,
    output wire         ring_out_valid,
    input  wire         ring_out_ready,
    output wire [15:0]  ring_out_data,
    output wire [1:0]   ring_out_parity,

    // North: TAP
    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n,

    // North: scan
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         scan_en,
    input  wire         test_mode
);

    // Clocks
    wire core_clk;
    wire ring_node_clk;

    clock_mux u_clock_mux_core (
        .functional_clk (clk),
        .test_clk       (tck),
        .test_mode      (test_mode),
        .clk_out        (core_clk)
    );

    clock_mux u_clock_mux_ring (
        .functional_clk (ring_clk),
        .test_clk       (tck),
        .test_mode      (test_mode),
        .clk_out        (ring_node_clk)
    );

    // Resets
    wire core_reset_n;
    wire ring_reset_n;
    wire tap_reset_n;

    reset_sync u_reset_sync_core (
        .clk         (core_clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_reset_n)
    );

    reset_sync u_reset_sync_ring (
        .clk         (ring_node_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_reset_n)
    );

    reset_sync u_reset_sync_tap (
        .clk         (tck),
        .async_rst_n (trst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (tap_reset_n)
    );

    // Register the core reset once for each unit. The synchronized reset
    // reaches every scanned flop, so each unit gets its own copy, placed
    // near it, instead of one net across the die. Every unit leaves reset
    // in the same cycle, one cycle after the synchronizer. Keep stops
    // synthesis from merging the copies.
    reg intake_reset_n;
    reg scheduler_reset_n;
    reg tracker_reset_n;
    reg bank0_reset_n;
    reg bank1_reset_n;
    reg bank2_reset_n;
    reg bank3_reset_n;
    reg drain_reset_n;
    reg completion_reset_n;
    reg registers_reset_n;
    reg mbist0_reset_n;
    reg mbist1_reset_n;

    (* keep *)
    always @(posedge core_clk) begin
        intake_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        scheduler_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        tracker_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        bank0_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        bank1_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        bank2_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        bank3_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        drain_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        completion_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        registers_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        mbist0_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge core_clk) begin
        mbist1_reset_n <= core_reset_n;
    end

    // Configuration and status
    wire [NUM_QP*5-1:0] qp_depth;
    wire [NUM_QP*8-1:0] qp_quota;
    wire                functional_enable;
    wire                hold;
    wire                inject_arm;
    wire                inject_double;
    wire [1:0]          inject_bank;
    wire                inject_done;

    wire                fatal;
    wire [2:0]          fatal_response_cause;
    wire                fatal_context_parity;
    wire                fatal_tag_map_parity;
    wire [7:0]          pool_level;
    wire                contexts_in_use;
    wire                scheduler_idle;
    wire                tracker_idle;
    wire                drain_idle;
    wire                completion_idle;
    wire                rsp_parity_error;
    wire                rsp_discarded;
    wire                cmd_rejected;
    wire                ecc_corrected;
    wire                ecc_uncorrectable;

    // Command intake to scheduler
    wire         new_valid;
    wire         new_ready;
    wire [7:0]   new_tag;
    wire [6:0]   new_qp;
    wire [127:0] new_context;
    wire [4:0]   new_first_count;

    // Rejections and tag release
    wire         reject_valid;
    wire         reject_ready;
    wire [31:0]  reject_data;
    wire         release_valid;
    wire [7:0]   release_tag;

    // Scheduler to tracker
    wire         append_valid;
    wire         append_ready;
    wire [6:0]   append_qp;
    wire [7:0]   append_read_tag;
    wire [7:0]   append_context;
    wire [7:0]   append_beats;
    wire         append_last_read;

    // Tracker to scheduler
    wire         read_landed_valid;
    wire [6:0]   read_landed_qp;
    wire [7:0]   read_landed_tag;

    // Fill bus
    wire         fill_valid;
    wire [1:0]   fill_bank;
    wire [7:0]   fill_row;
    wire [255:0] fill_data;
    wire [31:0]  fill_check;

    // Landed slots
    wire         landed_valid;
    wire [6:0]   landed_slot;
    wire [3:0]   landed_beats;
    wire [7:0]   landed_tag;
    wire [6:0]   landed_qp;
    wire         landed_last;

    // Completions
    wire         complete_valid;
    wire [7:0]   complete_tag;
    wire [6:0]   complete_qp;
    wire         complete_poisoned;

    // Slot free from the drain
    wire         slot_free_valid;
    wire [6:0]   slot_free_slot;
    wire [6:0]   slot_free_qp;

    // Drain bus
    wire [3:0]   bank_read_valid;
    wire [7:0]   bank_read_row;
    wire [3:0]   bank_write_urgent;
    wire [287:0] bank_read_data0;
    wire [287:0] bank_read_data1;
    wire [287:0] bank_read_data2;
    wire [287:0] bank_read_data3;

    // MBIST buses
    wire         mbist_start0;
    wire         mbist_start1;
    wire         mbist_busy0;
    wire         mbist_busy1;
    wire         mbist_done0;
    wire         mbist_done1;
    wire [6:0]   mbist_result0;
    wire [6:0]   mbist_result1;

    wire         test_select0;
    wire         test_ce0;
    wire         test_we0;
    wire [7:0]   test_addr0;
    wire         test_data0;
    wire         test_compare0;
    wire         test_expect0;
    wire         test_clear0;
    wire [6:0]   test_fail0;

    wire         test_select1;
    wire         test_ce1;
    wire         test_we1;
    wire [7:0]   test_addr1;
    wire         test_data1;
    wire         test_compare1;
    wire         test_expect1;
    wire         test_clear1;
    wire [6:0]   test_fail1;

    // Ring to core handshake
    wire         access_request;
    wire         access_write;
    wire [7:0]   access_address;
    wire [31:0]  access_wdata;
    wire         access_ack;
    wire [31:0]  access_rdata;
    wire         access_lost;

    // TAP to core MBIST control
    wire         mbist_request;
    wire         mbist_group;
    wire         mbist_status_request;
    wire [10:0]  mbist_status_word;
    wire         mbist_status_ack;

    // Units
    wire intake_cmd_ready;
    wire tracker_ready_next;
    wire scheduler_desc_valid;
    wire drain_engine_valid;
    wire completion_cpl_valid;
    wire ring_node_in_ready;
    wire ring_node_out_valid;

    command_intake #(
        .NUM_QP (NUM_QP)
    ) u_intake (
        .clk              (core_clk),
        .reset_n          (intake_reset_n),
        .enable           (functional_enable),
        .hold             (hold),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (intake_cmd_ready),
        .cmd_data         (cmd_data),
        .cmd_parity       (cmd_parity),
        .new_valid        (new_valid),
        .new_ready        (new_ready),
        .new_tag          (new_tag),
        .new_qp           (new_qp),
        .new_context      (new_context),
        .new_first_count  (new_first_count),
        .reject_valid     (reject_valid),
        .reject_ready     (reject_ready),
        .reject_data      (reject_data),
        .release_valid    (release_valid),
        .release_tag      (release_tag),
        .contexts_in_use  (contexts_in_use),
        .rejected         (cmd_rejected)
    );

    read_scheduler #(
        .NUM_QP (NUM_QP)
    ) u_scheduler (
        .clk                  (core_clk),
        .reset_n              (scheduler_reset_n),
        .hold                 (hold),
        .fatal                (fatal),
        .qp_depth             (qp_depth),
        .qp_quota             (qp_quota),
        .new_valid            (new_valid),
        .new_ready            (new_ready),
        .new_tag              (new_tag),
        .new_qp               (new_qp),
        .new_context          (new_context),
        .new_first_count      (new_first_count),
        .desc_valid           (scheduler_desc_valid),
        .desc_ready           (desc_ready),
        .desc_data            (desc_data),
        .desc_parity          (desc_parity),
        .append_valid         (append_valid),
        .append_ready         (append_ready),
        .append_qp            (append_qp),
        .append_read_tag      (append_read_tag),
        .append_context       (append_context),
        .append_beats         (append_beats),
        .append_last_read     (append_last_read),
        .read_landed_valid    (read_landed_valid),
        .read_landed_qp       (read_landed_qp),
        .read_landed_tag      (read_landed_tag),
        .slot_free_valid      (slot_free_valid),
        .slot_free_qp         (slot_free_qp),
        .pool_level           (pool_level),
        .idle                 (scheduler_idle),
        .fatal_context_parity (fatal_context_parity),
        .test_select          (test_select0),
        .test_ce              (test_ce0),
        .test_we              (test_we0),
        .test_addr            (test_addr0),
        .test_data            (test_data0),
        .test_compare         (test_compare0),
        .test_expect          (test_expect0),
        .test_clear           (test_clear0),
        .test_fail            (test_fail0[6])
    );

    response_tracker #(
        .NUM_QP (NUM_QP)
    ) u_tracker (
        .clk                  (core_clk),
        .reset_n              (tracker_reset_n),
        .hold                 (hold),
        .qp_quota             (qp_quota),
        .rsp_valid            (rsp_valid),
        .rsp_ready_next       (tracker_ready_next),
        .rsp_data             (rsp_data),
        .rsp_parity           (rsp_parity),
        .rsp_qp               (rsp_qp),
        .rsp_last             (rsp_last),
        .rsp_qp_parity        (rsp_qp_parity),
        .append_valid         (append_valid),
        .append_ready         (append_ready),
        .append_qp            (append_qp),
        .append_read_tag      (append_read_tag),
        .append_context       (append_context),
        .append_beats         (append_beats),
        .append_last_read     (append_last_read),
        .read_landed_valid    (read_landed_valid),
        .read_landed_qp       (read_landed_qp),
        .read_landed_tag      (read_landed_tag),
        .fill_valid           (fill_valid),
        .fill_bank            (fill_bank),
        .fill_row             (fill_row),
        .fill_data            (fill_data),
        .fill_check           (fill_check),
        .landed_valid         (landed_valid),
        .landed_slot          (landed_slot),
        .landed_beats         (landed_beats),
        .landed_tag           (landed_tag),
        .landed_qp            (landed_qp),
        .landed_last          (landed_last),
        .complete_valid       (complete_valid),
        .complete_tag         (complete_tag),
        .complete_qp          (complete_qp),
        .complete_poisoned    (complete_poisoned),
        .slot_free_valid      (slot_free_valid),
        .slot_free_slot       (slot_free_slot),
        .inject_arm           (inject_arm),
        .inject_double        (inject_double),
        .inject_bank          (inject_bank),
        .inject_done          (inject_done),
        .fatal                (fatal),
        .fatal_response_cause (fatal_response_cause),
        .fatal_context_parity (fatal_context_parity),
        .fatal_tag_map_parity (fatal_tag_map_parity),
        .parity_error         (rsp_parity_error),
        .discarded            (rsp_discarded),
        .idle                 (tracker_idle),
        .test_select          (test_select1),
        .test_ce              (test_ce1),
        .test_we              (test_we1),
        .test_addr            (test_addr1),
        .test_data            (test_data1),
        .test_compare         (test_compare1),
        .test_expect          (test_expect1),
        .test_clear           (test_clear1),
        .test_fail            (test_fail1[6])
    );

    // Staging banks: 0 and 1 in MBIST group 0, 2 and 3 in group 1
    staging_bank #(
        .BANK (0)
    ) u_bank0 (
        .clk           (core_clk),
        .reset_n       (bank0_reset_n),
        .fill_valid    (fill_valid),
        .fill_bank     (fill_bank),
        .fill_row      (fill_row),
        .fill_data     (fill_data),
        .fill_check    (fill_check),
        .read_valid    (bank_read_valid[0]),
        .read_row      (bank_read_row),
        .write_urgent  (bank_write_urgent[0]),
        .read_data     (bank_read_data0),
        .test_select   (test_select0),
        .test_ce       (test_ce0),
        .test_we       (test_we0),
        .test_addr     (test_addr0),
        .test_data     (test_data0),
        .test_compare  (test_compare0),
        .test_expect   (test_expect0),
        .test_clear    (test_clear0),
        .test_fail     (test_fail0[2:0])
    );

    staging_bank #(
        .BANK (1)
    ) u_bank1 (
        .clk           (core_clk),
        .reset_n       (bank1_reset_n),
        .fill_valid    (fill_valid),
        .fill_bank     (fill_bank),
        .fill_row      (fill_row),
        .fill_data     (fill_data),
        .fill_check    (fill_check),
        .read_valid    (bank_read_valid[1]),
        .read_row      (bank_read_row),
        .write_urgent  (bank_write_urgent[1]),
        .read_data     (bank_read_data1),
        .test_select   (test_select0),
        .test_ce       (test_ce0),
        .test_we       (test_we0),
        .test_addr     (test_addr0),
        .test_data     (test_data0),
        .test_compare  (test_compare0),
        .test_expect   (test_expect0),
        .test_clear    (test_clear0),
        .test_fail     (test_fail0[5:3])
    );

    staging_bank #(
        .BANK (2)
    ) u_bank2 (
        .clk           (core_clk),
        .reset_n       (bank2_reset_n),
        .fill_valid    (fill_valid),
        .fill_bank     (fill_bank),
        .fill_row      (fill_row),
        .fill_data     (fill_data),
        .fill_check    (fill_check),
        .read_valid    (bank_read_valid[2]),
        .read_row      (bank_read_row),
        .write_urgent  (bank_write_urgent[2]),
        .read_data     (bank_read_data2),
        .test_select   (test_select1),
        .test_ce       (test_ce1),
        .test_we       (test_we1),
        .test_addr     (test_addr1),
        .test_data     (test_data1),
        .test_compare  (test_compare1),
        .test_expect   (test_expect1),
        .test_clear    (test_clear1),
        .test_fail     (test_fail1[2:0])
    );

    staging_bank #(
        .BANK (3)
    ) u_bank3 (
        .clk           (core_clk),
        .reset_n       (bank3_reset_n),
        .fill_valid    (fill_valid),
        .fill_bank     (fill_bank),
        .fill_row      (fill_row),
        .fill_data     (fill_data),
        .fill_check    (fill_check),
        .read_valid    (bank_read_valid[3]),
        .read_row      (bank_read_row),
        .write_urgent  (bank_write_urgent[3]),
        .read_data     (bank_read_data3),
        .test_select   (test_select1),
        .test_ce       (test_ce1),
        .test_we       (test_we1),
        .test_addr     (test_addr1),
        .test_data     (test_data1),
        .test_compare  (test_compare1),
        .test_expect   (test_expect1),
        .test_clear    (test_clear1),
        .test_fail     (test_fail1[5:3])
    );

    drain_engine u_drain (
        .clk               (core_clk),
        .reset_n           (drain_reset_n),
        .landed_valid      (landed_valid),
        .landed_slot       (landed_slot),
        .landed_beats      (landed_beats),
        .landed_tag        (landed_tag),
        .landed_qp         (landed_qp),
        .landed_last       (landed_last),
        .bank_read_valid   (bank_read_valid),
        .bank_read_row     (bank_read_row),
        .bank_write_urgent (bank_write_urgent),
        .bank_read_data0   (bank_read_data0),
        .bank_read_data1   (bank_read_data1),
        .bank_read_data2   (bank_read_data2),
        .bank_read_data3   (bank_read_data3),
        .drain_valid       (drain_engine_valid),
        .drain_ready       (drain_ready),
        .drain_data        (drain_data),
        .drain_parity      (drain_parity),
        .drain_tag         (drain_tag),
        .drain_last        (drain_last),
        .drain_tag_parity  (drain_tag_parity),
        .slot_free_valid   (slot_free_valid),
        .slot_free_slot    (slot_free_slot),
        .slot_free_qp      (slot_free_qp),
        .corrected         (ecc_corrected),
        .uncorrectable     (ecc_uncorrectable),
        .idle              (drain_idle)
    );

    completion_queue u_completion (
        .clk               (core_clk),
        .reset_n           (completion_reset_n),
        .complete_valid    (complete_valid),
        .complete_tag      (complete_tag),
        .complete_qp       (complete_qp),
        .complete_poisoned (complete_poisoned),
        .reject_valid      (reject_valid),
        .reject_ready      (reject_ready),
        .reject_data       (reject_data),
        .cpl_valid         (completion_cpl_valid),
        .cpl_ready         (cpl_ready),
        .cpl_data          (cpl_data),
        .cpl_parity        (cpl_parity),
        .release_valid     (release_valid),
        .release_tag       (release_tag),
        .idle              (completion_idle)
    );

    ring_node u_ring (
        .clk             (ring_node_clk),
        .reset_n         (ring_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_ready   (ring_node_in_ready),
        .ring_in_data    (ring_in_data),
        .ring_in_parity  (ring_in_parity),
        .ring_out_valid  (ring_node_out_valid),
        .ring_out_ready  (ring_out_ready),
        .ring_out_data   (ring_out_data),
        .ring_out_parity (ring_out_parity),
        .access_request  (access_request),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_ack      (access_ack),
        .access_rdata    (access_rdata),
        .access_lost     (access_lost)
    );

    register_file #(
        .NUM_QP (NUM_QP)
    ) u_registers (
        .clk                  (core_clk),
        .reset_n              (registers_reset_n),
        .access_request       (access_request),
        .access_write         (access_write),
        .access_address       (access_address),
        .access_wdata         (access_wdata),
        .access_ack           (access_ack),
        .access_rdata         (access_rdata),
        .access_lost          (access_lost),
        .qp_depth             (qp_depth),
        .qp_quota             (qp_quota),
        .functional_enable    (functional_enable),
        .inject_arm           (inject_arm),
        .inject_double        (inject_double),
        .inject_bank          (inject_bank),
        .inject_done          (inject_done),
        .fatal                (fatal),
        .fatal_response_cause (fatal_response_cause),
        .fatal_context_parity (fatal_context_parity),
        .fatal_tag_map_parity (fatal_tag_map_parity),
        .pool_level           (pool_level),
        .contexts_in_use      (contexts_in_use),
        .scheduler_idle       (scheduler_idle),
        .tracker_idle         (tracker_idle),
        .drain_idle           (drain_idle),
        .completion_idle      (completion_idle),
        .rsp_parity_error     (rsp_parity_error),
        .rsp_discarded        (rsp_discarded),
        .cmd_rejected         (cmd_rejected),
        .ecc_corrected        (ecc_corrected),
        .ecc_uncorrectable    (ecc_uncorrectable),
        .mbist_request        (mbist_request),
        .mbist_group          (mbist_group),
        .hold                 (hold),
        .mbist_start0         (mbist_start0),
        .mbist_start1         (mbist_start1),
        .mbist_busy0          (mbist_busy0),
        .mbist_busy1          (mbist_busy1),
        .mbist_done0          (mbist_done0),
        .mbist_done1          (mbist_done1),
        .mbist_result0        (mbist_result0),
        .mbist_result1        (mbist_result1),
        .mbist_status_request (mbist_status_request),
        .mbist_status_word    (mbist_status_word),
        .mbist_status_ack     (mbist_status_ack)
    );

    tap_controller u_tap (
        .tck                  (tck),
        .reset_n              (tap_reset_n),
        .tms                  (tms),
        .tdi                  (tdi),
        .tdo                  (tdo),
        .mbist_request        (mbist_request),
        .mbist_group          (mbist_group),
        .mbist_status_request (mbist_status_request),
        .mbist_status_word    (mbist_status_word),
        .mbist_status_ack     (mbist_status_ack)
    );

    mbist_engine u_mbist0 (
        .clk          (core_clk),
        .reset_n      (mbist0_reset_n),
        .scan_en      (scan_en),
        .start        (mbist_start0),
        .busy         (mbist_busy0),
        .done         (mbist_done0),
        .result       (mbist_result0),
        .test_select  (test_select0),
        .test_ce      (test_ce0),
        .test_we      (test_we0),
        .test_addr    (test_addr0),
        .test_data    (test_data0),
        .test_compare (test_compare0),
        .test_expect  (test_expect0),
        .test_clear   (test_clear0),
        .test_fail    (test_fail0)
    );

    mbist_engine u_mbist1 (
        .clk          (core_clk),
        .reset_n      (mbist1_reset_n),
        .scan_en      (scan_en),
        .start        (mbist_start1),
        .busy         (mbist_busy1),
        .done         (mbist_done1),
        .result       (mbist_result1),
        .test_select  (test_select1),
        .test_ce      (test_ce1),
        .test_we      (test_we1),
        .test_addr    (test_addr1),
        .test_data    (test_data1),
        .test_compare (test_compare1),
        .test_expect  (test_expect1),
        .test_clear   (test_clear1),
        .test_fail    (test_fail1)
    );

    // Copy the tracker's ready into a register of its own for the West port.
    // The tracker's register feeds the West input stage and every queue
    // pair's list flag, so it sits inside the tracker, too far from the
    // port for the West output budget. Both load the same value in the same
    // cycle, so the port never offers a ready that the tracker does not
    // take. Keep stops synthesis from merging the two.
    reg west_ready;

    (* keep *)
    always @(posedge core_clk) begin
        if (!tracker_reset_n)
            west_ready <= 1'b0;
        else
            west_ready <= tracker_ready_next;
    end

    // Gate every ready and valid with its domain's raw reset, so that no
    // transfer is offered or accepted from the moment a reset is asserted,
    // although the registers behind the port reset synchronously. The
    // synchronized reset covers a raw pulse that ends before the next edge.
    assign cmd_ready      = intake_cmd_ready & rst_n & core_reset_n;
    assign rsp_ready      = west_ready & rst_n & core_reset_n;
    assign desc_valid     = scheduler_desc_valid & rst_n & core_reset_n;
    assign drain_valid    = drain_engine_valid & rst_n & core_reset_n;
    assign cpl_valid      = completion_cpl_valid & rst_n & core_reset_n;
    assign ring_in_ready  = ring_node_in_ready & ring_rst_n & ring_reset_n;
    assign ring_out_valid = ring_node_out_valid & ring_rst_n & ring_reset_n;

    // Scan outputs stay low until the chains are stitched
    assign scan_out = 16'h0000;

endmodule

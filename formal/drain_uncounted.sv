// ============================================================================
// drain_uncounted.sv
// Miter: what the drain engine writes into a free queue place without a
// trigger never reaches its drain requests
// ============================================================================
//
// The engine writes the trigger's session, slot and mask into the free
// queue place on every edge and counts the entry only when trigger is high
// (Guthrie-PDU Command Sequencer Ordering Rules, section 3). Two copies get
// the same trigger, pipeline and credit inputs and the same trigger fields
// when trigger is high; when it is low, copy b's fields are free. The valid
// map and the pipeline answer both copies' look-ups from one set of free
// vectors per cycle: a look-up of slot s returns bit s of them, and the
// head's look-up forwards a matching update or else the stored bit. That
// covers every valid map state and update, since both copies see the same
// map as long as their drain requests are the same. The copies must then
// raise the same hold and drain requests, with the same session and slot on
// every request. Their queue places and head_next start from any values,
// since they have no reset.
//
// The queue holds at most four triggers: one trigger comes from each
// accept, and once the first is queued only the three slots already between
// A and D can add one (Guthrie-PDU Command Sequencer Ordering Rules,
// section 2.3). That bound is assumed here, on a count kept beside copy a
// from its ports; it is argued there and is not proven by this check.
// Beyond it the engine would overwrite a counted entry whatever the fields.
//
// The sequencer drives trigger_slot from following_slot, whose new-range
// branch is used only when following_valid, and so trigger, is low; the
// arbiter reads drain_session and drain_slot only with drain_valid. So the
// proof covers any change to that branch, such as the mutant that inverts
// bit 3 of its cmdsn & mask.
//
// With FAULT defined, copy b's fields are free while trigger is high too,
// and the proof must fail.

module drain_uncounted (
    input wire         clk,
    input wire         rst_n,
    input wire         trigger,
    input wire [7:0]   trigger_session,
    input wire [8:0]   trigger_slot,
    input wire [8:0]   trigger_mask,
    input wire [7:0]   free_session,
    input wire [8:0]   free_slot,
    input wire [8:0]   free_mask,
    input wire         pipeline_busy,
    input wire         credit_ok,
    input wire [511:0] update_match,
    input wire [511:0] update_value,
    input wire [511:0] next_valid,
    input wire [511:0] queued_valid,
    input wire [511:0] in_flight
);

`ifdef FAULT
    wire take_free = 1'b1;
`else
    wire take_free = ~trigger;
`endif

    wire [7:0] session_b = take_free ? free_session : trigger_session;
    wire [8:0] slot_b    = take_free ? free_slot    : trigger_slot;
    wire [8:0] mask_b    = take_free ? free_mask    : trigger_mask;

    wire [8:0] look_slot_a, look_slot_b;
    wire       look_stored_a, look_stored_b;
    wire [8:0] look_next_slot_a, look_next_slot_b;
    wire [8:0] look_queued_slot_a, look_queued_slot_b;
    wire       drain_hold_a, drain_hold_b;
    wire       drain_valid_a, drain_valid_b;
    wire [7:0] drain_session_a, drain_session_b;
    wire [8:0] drain_slot_a, drain_slot_b;

    seq_drain_engine u_a (
        .clk               (clk),
        .rst_n             (rst_n),
        .trigger           (trigger),
        .trigger_session   (trigger_session),
        .trigger_slot      (trigger_slot),
        .trigger_mask      (trigger_mask),
        .pipeline_busy     (pipeline_busy),
        .look_slot         (look_slot_a),
        .look_stored       (look_stored_a),
        .look_valid        (update_match[look_slot_a] ? update_value[look_slot_a] : look_stored_a),
        .look_in_flight    (in_flight[look_slot_a]),
        .look_next_slot    (look_next_slot_a),
        .look_next_valid   (next_valid[look_next_slot_a]),
        .look_queued_slot  (look_queued_slot_a),
        .look_queued_valid (queued_valid[look_queued_slot_a]),
        .drain_hold        (drain_hold_a),
        .drain_valid       (drain_valid_a),
        .drain_session     (drain_session_a),
        .drain_slot        (drain_slot_a),
        .credit_ok         (credit_ok)
    );

    seq_drain_engine u_b (
        .clk               (clk),
        .rst_n             (rst_n),
        .trigger           (trigger),
        .trigger_session   (session_b),
        .trigger_slot      (slot_b),
        .trigger_mask      (mask_b),
        .pipeline_busy     (pipeline_busy),
        .look_slot         (look_slot_b),
        .look_stored       (look_stored_b),
        .look_valid        (update_match[look_slot_b] ? update_value[look_slot_b] : look_stored_b),
        .look_in_flight    (in_flight[look_slot_b]),
        .look_next_slot    (look_next_slot_b),
        .look_next_valid   (next_valid[look_next_slot_b]),
        .look_queued_slot  (look_queued_slot_b),
        .look_queued_valid (queued_valid[look_queued_slot_b]),
        .drain_hold        (drain_hold_b),
        .drain_valid       (drain_valid_b),
        .drain_session     (drain_session_b),
        .drain_slot        (drain_slot_b),
        .credit_ok         (credit_ok)
    );

    // Both copies are reset in the first cycle and never again
    reg started = 1'b0;
    always @(posedge clk) begin
        started <= 1'b1;
    end
    always @(*) begin
        assume (rst_n == started);
    end

    // Triggers held by copy a, counted as the engine counts them: an entry is
    // counted one edge after its trigger, and a chain's end pops one
    wire       look_ok_a   = (update_match[look_slot_a] ? update_value[look_slot_a] : look_stored_a) &
                             ~in_flight[look_slot_a];
    wire       chain_end_a = drain_hold_a & ~pipeline_busy & ~look_ok_a;
    reg  [2:0] held        = 3'd0;
    reg        counted     = 1'b0;
    wire [3:0] held_count  = {1'b0, held} + {3'd0, counted};

    always @(posedge clk) begin
        if (started) begin
            held    <= held_count[2:0] - {2'd0, chain_end_a};
            counted <= trigger;
        end
    end

    always @(*) begin
        assume (held_count <= 4'd4);
        if (started) begin
            assert (drain_hold_a == (held_count != 4'd0));
            assert (drain_hold_a == drain_hold_b);
            assert (drain_valid_a == drain_valid_b);
            if (drain_valid_a) begin
                assert (drain_session_a == drain_session_b);
                assert (drain_slot_a == drain_slot_b);
            end
        end
    end

endmodule

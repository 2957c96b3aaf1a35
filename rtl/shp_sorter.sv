// ----------------------------------------------------------------------
// shp_sorter.sv   Sort stage and time-ordered ring
// ----------------------------------------------------------------------

module shp_sorter #(
    parameter bit          MARKERS = 1'b0,
    parameter bit          KEEP    = 1'b0,
    parameter int unsigned DELAY   = 160,
    parameter int unsigned DEPTH   = 56,
    parameter int unsigned CREDITS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [15:0] local_time,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    input  logic [15:0] in_time,
    input  logic        hold,
    input  logic [1:0]  credit_return,
    input  logic        rewind,
    input  logic [9:0]  retain_address,
    input  logic [15:0] retain_time,
    input  logic [15:0] skip_time,
    output logic [15:0] position,
    output logic        out_valid,
    output logic        out_marker,
    output logic [31:0] out_word,
    output logic [15:0] out_time,
    output logic [9:0]  out_address,
    output logic [15:0] out_bound,
    output logic        drop_late,
    output logic        drop_full
);

    // Signed 16-bit order of extended times
    function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
        logic [15:0] difference;
        difference = first - second;
        return difference[15];
    endfunction

    // ------------------------------------------------------------------
    // Read position R
    // ------------------------------------------------------------------

    // local_time is one sampling edge ahead of the word at in_time, so R
    // registered here belongs to the sampling edge of that word. The
    // running maximum keeps R from moving back when a strobe sets L back.
    logic [15:0] read_position;
    logic [15:0] position_candidate;
    logic [15:0] position_next;
    logic        boundary_passed;

    assign position_candidate = local_time - 16'(DELAY);
    assign position_next      = earlier(read_position, position_candidate) ? position_candidate : read_position;
    assign boundary_passed    = (position_next[15:14] != read_position[15:14]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_position <= '0;
        end else begin
            read_position <= position_next;
        end
    end

    assign position = read_position;

    // ------------------------------------------------------------------
    // Sort stage registers
    // ------------------------------------------------------------------

    // Entry 0 is the head. Valid entries are packed from the head in time
    // order; each keeps the low 12 bits of its extended time and the word
    // bits below the time stamp.
    logic [DEPTH-1:0] stage_valid;
    logic [11:0]      stage_time [DEPTH];
    logic [17:0]      stage_data [DEPTH];

    // ------------------------------------------------------------------
    // Arrival register
    // ------------------------------------------------------------------

    // An accepted word waits here for one cycle before it is placed among
    // the entries, with its order against each entry already registered.
    // The stage seen by every decision is the entries together with this
    // word, which is the head when no valid entry is at or before it.
    logic             arrival_valid;
    logic [11:0]      arrival_time;
    logic [17:0]      arrival_data;
    logic [DEPTH-1:0] arrival_order;
    logic [DEPTH-1:0] ahead;
    logic             arrival_first;

    assign ahead         = stage_valid & arrival_order;
    assign arrival_first = arrival_valid & ~ahead[0];

    // ------------------------------------------------------------------
    // Ring state
    // ------------------------------------------------------------------

    logic [9:0]  ring_write;
    logic [9:0]  ring_read;
    logic [9:0]  ring_free;
    logic        write_lap;
    logic        read_lap;
    logic [10:0] ring_held;
    logic [10:0] ring_unread;
    logic [15:0] ring_newest;
    logic [15:0] ring_oldest;

    // ------------------------------------------------------------------
    // Head release and drop
    // ------------------------------------------------------------------

    logic        head_valid;
    logic [11:0] head_stamp;
    logic [17:0] head_data;
    logic [11:0] head_age;
    logic [15:0] head_extended;
    logic [15:0] head_time;
    logic        head_due;
    logic        head_expired;
    logic        ring_empty;
    logic        write_head;
    logic        drop_head;
    logic        leave;

    // The head's full time follows from its 12-bit age up to expiry
    assign head_valid    = stage_valid[0] | arrival_valid;
    assign head_stamp    = arrival_first ? arrival_time : stage_time[0];
    assign head_data     = arrival_first ? arrival_data : stage_data[0];
    assign head_age      = read_position[11:0] - head_stamp;
    assign head_extended = read_position - {{4{head_age[11]}}, head_age};
    assign head_time     = {head_extended[15:12], head_stamp};
    assign head_due      = ~head_age[11];
    assign head_expired  = ~head_age[11] & (head_age[10:9] == 2'b11) & (head_age[8:0] != 9'd0);
    assign ring_empty    = (ring_held == 11'd0);

    // An expired head is dropped even when it could be written, so the
    // stage never spans more than its 12-bit compares resolve.
    assign leave = write_head | drop_head;

    // ------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------

    logic stage_full;
    logic late;
    logic accept;
    logic refuse_full;

    assign stage_full  = stage_valid[DEPTH-1] | (arrival_valid & stage_valid[DEPTH-2]);
    assign late        = earlier(in_time, read_position);
    assign accept      = in_valid & ~late & (~stage_full | leave);
    assign refuse_full = in_valid & ~late & stage_full & ~leave;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_late <= 1'b0;
            drop_full <= 1'b0;
        end else begin
            drop_late <= in_valid & late;
            drop_full <= refuse_full | drop_head;
        end
    end

    // ------------------------------------------------------------------
    // Placement
    // ------------------------------------------------------------------

    // The arrival word is placed behind every entry of equal or earlier
    // time, so equal times keep arrival order. A leaving entry head is
    // always ahead of it, because its time is at most R. An arrival word
    // that leaves as the head is never placed, and the entries hold.
    logic             shift;
    logic             place;
    logic [DEPTH-1:0] ahead_prior;
    logic [DEPTH-1:0] ahead_next;
    logic [DEPTH-1:0] valid_prior;
    logic [DEPTH-1:0] valid_next;
    logic [DEPTH-1:0] take_new;
    logic [DEPTH-1:0] take_next;
    logic [DEPTH-1:0] entry_enable;
    logic [DEPTH-1:0] compare;
    logic [DEPTH-1:0] order_next;
    logic [DEPTH-1:0] valid_update;
    logic [11:0]      time_update [DEPTH];
    logic             follows;

    assign shift       = leave & ~arrival_first;
    assign place       = arrival_valid & ~(leave & arrival_first);
    assign ahead_prior = {ahead[DEPTH-2:0], 1'b1};
    assign ahead_next  = {1'b0, ahead[DEPTH-1:1]};
    assign valid_prior = {stage_valid[DEPTH-2:0], 1'b1};
    assign valid_next  = {1'b0, stage_valid[DEPTH-1:1]};

    // With a shift, entries up to the arrival word move towards the head
    // and the word takes the place of the last of them. Without one, the
    // word takes the first place behind them and the rest move back.
    // Every other entry keeps its content with its clock gated.
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (shift) begin
                take_new[i]     = place & ahead[i] & ~ahead_next[i];
                entry_enable[i] = ~place | ahead[i];
            end else begin
                take_new[i]     = place & ahead_prior[i] & ~ahead[i];
                entry_enable[i] = place & ~ahead[i];
            end
        end
    end

    assign take_next = {DEPTH{shift}} & ~take_new;

    // Order of the arrival word against the word at the input, in the
    // 12-bit sense of the entry compares
    logic [11:0] arrival_distance;

    assign arrival_distance = in_time[11:0] - arrival_time;
    assign follows          = ~arrival_distance[11];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            arrival_time  <= '0;
            arrival_data  <= '0;
            arrival_order <= '0;
        end else begin
            arrival_valid <= accept;
            arrival_time  <= in_time[11:0];
            arrival_data  <= in_word[17:0];
            arrival_order <= order_next;
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clock;
        logic [11:1] not_above;
        logic        compare_prior;
        logic        compare_next;
        logic        order_moved;
        logic [29:0] prior_bits;
        logic [29:0] next_bits;
        logic [29:0] new_bits;
        logic [29:0] entry_bits;

        shp_clock_gate u_gate (
            .clk     (clk),
            .enable  (entry_enable[i]),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        // Order against the input word, registered for the next cycle. Bit
        // k of not_above is set when the entry's time bits below k are at
        // most those of the input word. Each step is the majority of the
        // input bit, the inverted entry bit and the step below, which one
        // four-input multiplexer cell forms.
        assign not_above[1] = in_time[0] | ~stage_time[i][0];

        for (genvar k = 1; k < 11; k++) begin : g_order
            shp_mux4 u_step (
                .data0  (in_time[k]),
                .data1  (not_above[k]),
                .data2  (not_above[k]),
                .data3  (in_time[k]),
                .select ({not_above[k], stage_time[i][k]}),
                .result (not_above[k+1])
            );
        end

        // Sign of the 12-bit difference, taken as order
        shp_mux4 u_sign (
            .data0  (in_time[11]),
            .data1  (~in_time[11]),
            .data2  (~in_time[11]),
            .data3  (in_time[11]),
            .select ({not_above[11], stage_time[i][11]}),
            .result (compare[i])
        );

        // The last entry takes an empty place behind it and entry 0 never
        // takes a prior one, so both use their own value there.
        assign new_bits = {arrival_time, arrival_data};

        if (i == 0) begin : g_first
            assign prior_bits    = {stage_time[i], stage_data[i]};
            assign compare_prior = compare[i];
        end else begin : g_middle
            assign prior_bits    = {stage_time[i-1], stage_data[i-1]};
            assign compare_prior = compare[i-1];
        end

        if (i == DEPTH - 1) begin : g_last
            assign next_bits    = {stage_time[i], stage_data[i]};
            assign compare_next = compare[i];
        end else begin : g_inner
            assign next_bits    = {stage_time[i+1], stage_data[i+1]};
            assign compare_next = compare[i+1];
        end

        // Select 0 takes the prior entry, 1 and 3 the next one, 2 the new word
        for (genvar b = 0; b < 30; b++) begin : g_bit
            shp_mux4 u_select (
                .data0  (prior_bits[b]),
                .data1  (next_bits[b]),
                .data2  (new_bits[b]),
                .data3  (next_bits[b]),
                .select ({take_new[i], take_next[i]}),
                .result (entry_bits[b])
            );
        end

        // The order follows the entry's content into the next cycle
        shp_mux4 u_order (
            .data0  (compare_prior),
            .data1  (compare_next),
            .data2  (follows),
            .data3  (compare_next),
            .select ({take_new[i], take_next[i]}),
            .result (order_moved)
        );

        assign order_next[i]   = entry_enable[i] ? order_moved : compare[i];
        assign valid_update[i] = take_new[i] | (take_next[i] ? valid_next[i] : valid_prior[i]);
        assign time_update[i]  = entry_bits[29:18];

        // The valid bit is on the free-running clock with the entry's
        // enable, so that it also takes the reset level at a clock edge
        // while the reset is held and the entry's gate stays closed; the
        // entry's time and data, which only count while it is valid,
        // stay behind the gate
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                stage_valid[i] <= 1'b0;
            end else if (entry_enable[i]) begin
                stage_valid[i] <= valid_update[i];
            end
        end

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                stage_time[i]  <= '0;
                stage_data[i]  <= '0;
            end else begin
                stage_time[i]  <= time_update[i];
                stage_data[i]  <= entry_bits[17:0];
            end
        end
    end

    // ------------------------------------------------------------------
    // Epoch markers
    // ------------------------------------------------------------------

    // A marker owed for boundary B is placed in the write stream, at the
    // ring position of the next write, once the head is at or above B.
    // Up to two placed markers wait for the read side; with both slots in
    // use the head waits. While more than one marker is owed every head
    // that is not expired lies above B, so the compare is only taken with
    // one owed, when R lies within one epoch above B. A head then lies
    // above B unless R is less than 1,536 units beyond it, and the head's
    // bit 11 decides there, because B ends in 12 zeros. An expired head
    // below B holds the marker too, because entries behind it can lie below
    // B without being expired and it only leaves in the cycle of its drop.
    logic [7:0]  markers_owed;
    logic [7:0]  owed_next;
    logic [1:0]  place_epoch;
    logic [1:0]  epoch_next;
    logic [1:0]  marker_count;
    logic [1:0]  count_next;
    logic        marker_single;
    logic [10:0] marker_position [2];
    logic [1:0]  marker_epoch;
    logic [15:0] boundary_offset;
    logic        head_below;
    logic        marker_place;
    logic        marker_due;

    assign boundary_offset = {read_position[15:14] - place_epoch, read_position[13:0]};
    assign marker_single   = (markers_owed == 8'd1) & (boundary_offset < 16'd1536);
    assign head_below      = head_valid & marker_single & head_stamp[11];
    assign marker_place    = MARKERS & (markers_owed != 8'd0) & ~head_below & (marker_count != 2'd2);
    assign marker_due      = MARKERS & (marker_count != 2'd0) & ({read_lap, ring_read} == marker_position[0]);

    // ------------------------------------------------------------------
    // Read issue and credits
    // ------------------------------------------------------------------

    logic       issue_open;
    logic       issue_marker;
    logic       issue_read;
    logic       issue;
    logic [3:0] credits;

    // Look-ahead of the p ring
    localparam int unsigned STEP = 32;

    logic        read_open;
    logic        probe_start;
    logic        probe_next;
    logic        probe_issue;
    logic [10:0] probe_address;
    logic        probe_access;
    logic        probe_capture;
    logic        look_valid;
    logic        look_ready;
    logic [10:0] look_address;
    logic [31:0] look_word;
    logic [10:0] look_written;
    logic        take_look;
    logic        pass;
    logic        skip;
    logic [10:0] skip_distance;
    logic [10:0] read_point;
    logic        unread_left;

    // A look-ahead reads the 32nd unread cluster into a register of its
    // own, in a slot that no delivery uses. The first is read in a cycle
    // in which no read can issue. When the read comes to that cluster, it
    // is delivered from the register, and the ring read of the cycle takes
    // the next look-ahead, 32 clusters further on. A pass moves the read
    // to the look-ahead cluster, so the chain goes on after it.
    assign read_open     = (credits != 4'd0) & ~hold & ~rewind;
    assign read_point    = skip ? look_address : {read_lap, ring_read};
    assign unread_left   = skip | (ring_unread != 11'd0);
    assign issue_open    = read_open;
    assign issue_marker  = issue_open & marker_due;
    assign issue_read    = issue_open & ~marker_due & unread_left;
    assign issue         = issue_marker | issue_read;
    assign look_written  = {write_lap, ring_write} - look_address;
    assign take_look     = KEEP & look_valid & issue_read & (read_point == look_address);
    assign probe_start   = KEEP & ~rewind & ~read_open & ~look_valid & (ring_unread >= 11'(STEP));
    assign probe_next    = take_look & (look_written > 11'(STEP));
    assign probe_issue   = probe_start | probe_next;
    assign probe_address = probe_next ? look_address + 11'(STEP) : {read_lap, ring_read} + 11'(STEP - 1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits <= 4'(CREDITS);
        end else if (rewind) begin
            credits <= 4'(CREDITS);
        end else begin
            credits <= credits + {2'd0, credit_return} - {3'd0, issue};
        end
    end

    assign owed_next  = markers_owed + {7'd0, MARKERS & boundary_passed} - {7'd0, marker_place};
    assign epoch_next = place_epoch + {1'b0, marker_place};
    assign count_next = (marker_place == issue_marker) ? marker_count :
                        marker_place ? marker_count + 2'd1 : marker_count - 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            markers_owed       <= '0;
            place_epoch        <= 2'd1;
            marker_count       <= '0;
            marker_position[0] <= '0;
            marker_position[1] <= '0;
        end else begin
            markers_owed <= owed_next;
            place_epoch  <= epoch_next;
            marker_count <= count_next;
            if (marker_place & issue_marker) begin
                marker_position[0] <= {write_lap, ring_write};
            end else if (marker_place) begin
                if (marker_count == 2'd0) begin
                    marker_position[0] <= {write_lap, ring_write};
                end else begin
                    marker_position[1] <= {write_lap, ring_write};
                end
            end else if (issue_marker) begin
                marker_position[0] <= marker_position[1];
            end
        end
    end

    // ------------------------------------------------------------------
    // Ring pointers and counts
    // ------------------------------------------------------------------

    // The n ring frees an entry when it is presented, the p ring every
    // entry before the pairer's retain address. A rewind makes every held
    // entry unread again: the read, lap bit included, goes back that many
    // entries behind the write pointer, so that the read and the write
    // pointer stay in one frame across the ring's last address.
    logic [9:0]  freed;
    logic        presented;
    logic [10:0] held_next;
    logic        retain_moved;

    assign presented    = out_valid & ~out_marker;
    assign retain_moved = (retain_address != ring_free);
    assign freed        = KEEP ? retain_address - ring_free : {9'd0, presented};
    assign held_next    = ring_held + {10'd0, write_head} - {1'b0, freed};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write  <= '0;
            write_lap   <= 1'b0;
            ring_read   <= '0;
            read_lap    <= 1'b0;
            ring_free   <= '0;
            ring_held   <= '0;
            ring_unread <= '0;
        end else begin
            ring_held <= held_next;
            if (write_head) begin
                {write_lap, ring_write} <= {write_lap, ring_write} + 11'd1;
            end
            if (KEEP) begin
                ring_free <= retain_address;
            end else begin
                ring_free <= ring_free + {9'd0, presented};
            end
            if (KEEP & rewind) begin
                {read_lap, ring_read} <= {write_lap, ring_write} + {10'd0, write_head} - held_next;
                ring_unread           <= held_next;
            end else begin
                {read_lap, ring_read} <= read_point + {10'd0, issue_read};
                ring_unread <= ring_unread + {10'd0, write_head} - (skip ? skip_distance : 11'd0) - {10'd0, issue_read};
            end
        end
    end

    // ------------------------------------------------------------------
    // Newest and oldest ring times
    // ------------------------------------------------------------------

    logic [15:0] oldest_next;

    always_comb begin
        if (write_head & ring_empty) begin
            oldest_next = head_time;
        end else if (KEEP & retain_moved) begin
            oldest_next = retain_time;
        end else if (~KEEP & presented) begin
            oldest_next = out_time;
        end else begin
            oldest_next = ring_oldest;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_newest <= '0;
            ring_oldest <= '0;
        end else begin
            if (write_head) begin
                ring_newest <= head_time;
            end
            ring_oldest <= oldest_next;
        end
    end

    // ------------------------------------------------------------------
    // Release decision
    // ------------------------------------------------------------------

    // The head's release is decided a cycle ahead from the state that the
    // coming edge loads, and registered, because it steers every entry's
    // clock gate and select. The head after the edge is entry 0 as loaded,
    // or the input word when it is accepted and that entry is empty or
    // later. Both are judged in parallel and the select comes last.
    //
    // A head lies at most 196 units above R, and one more than 1,536 units
    // below R is expired. The span limit lies one epoch above the oldest
    // ring time. R alone decides it unless R lies less than 2,048 units
    // beyond the limit; a due head is then within 2,048 units of it, and
    // its low 12 bits decide. With one marker owed, a head that is not
    // expired lies above its boundary unless R is less than 1,536 units
    // beyond it, and the head's bit 11 decides there.
    logic        after_valid;
    logic        after_arrival;
    logic        after_empty;
    logic [15:0] after_span;
    logic [15:0] after_boundary;
    logic        after_single;
    logic [11:0] after_stamp [2];
    logic [1:0]  after_ready;
    logic [1:0]  after_expired;

    assign after_valid    = (entry_enable[0] ? valid_update[0] : stage_valid[0]) | accept;
    assign after_arrival  = accept & ~((entry_enable[0] ? valid_update[0] : stage_valid[0]) & order_next[0]);
    assign after_empty    = (held_next == 11'd0);
    assign after_span     = position_next - oldest_next;
    assign after_boundary = {position_next[15:14] - epoch_next, position_next[13:0]};
    assign after_single   = (owed_next == 8'd1) & (after_boundary < 16'd1536);
    assign after_stamp[0] = entry_enable[0] ? time_update[0] : stage_time[0];
    assign after_stamp[1] = in_time[11:0];

    for (genvar c = 0; c < 2; c++) begin : g_after
        logic [11:0] age;
        logic [11:0] offset;
        logic        span;
        logic        below;
        logic        clear;

        assign age    = position_next[11:0] - after_stamp[c];
        assign offset = after_stamp[c] - oldest_next[11:0];
        assign span   = after_empty | (after_span[15:14] == 2'b00) | ((after_span[15:11] == 5'b01000) & offset[11]);
        assign below  = ~after_expired[c] & after_stamp[c][11];
        assign clear  = ~MARKERS | (owed_next == 8'd0) | (after_single & below) | (count_next != 2'd2);

        assign after_expired[c] = ~age[11] & (age[10:9] == 2'b11) & (age[8:0] != 9'd0);
        assign after_ready[c]   = ~age[11] & ~after_expired[c] & span & clear;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_head <= 1'b0;
            drop_head  <= 1'b0;
        end else begin
            write_head <= after_valid & ~held_next[10] & (after_arrival ? after_ready[1] : after_ready[0]);
            drop_head  <= after_valid & (after_arrival ? after_expired[1] : after_expired[0]);
        end
    end

    // ------------------------------------------------------------------
    // SRAM
    // ------------------------------------------------------------------

    logic [31:0] read_data;

    shp_sram_2p u_ram (
        .clk_a      (clk),
        .write_en   (write_head),
        .write_addr (ring_write),
        .write_data ({head_time[13:0], head_data}),
        .clk_b      (clk),
        .read_en    ((issue_read & ~take_look) | probe_issue),
        .read_addr  (probe_issue ? probe_address[9:0] : read_point[9:0]),
        .read_data  (read_data)
    );

    // ------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------

    logic        access_valid;
    logic        access_marker;
    logic        access_look;
    logic [9:0]  access_address;
    logic        capture_valid;
    logic        capture_marker;
    logic        capture_look;
    logic [9:0]  capture_address;
    logic [31:0] capture_word;
    logic [31:0] delivered_word;

    // Only the p consumer takes the ring address of a word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid    <= 1'b0;
            access_marker   <= 1'b0;
            access_look     <= 1'b0;
            access_address  <= '0;
            capture_valid   <= 1'b0;
            capture_marker  <= 1'b0;
            capture_look    <= 1'b0;
            capture_address <= '0;
        end else begin
            access_valid    <= issue;
            access_marker   <= issue_marker;
            access_look     <= take_look;
            access_address  <= KEEP ? read_point[9:0] : 10'd0;
            capture_valid   <= access_valid & ~rewind;
            capture_marker  <= access_marker;
            capture_look    <= access_look;
            capture_address <= access_address;
        end
    end

    // DOUT register at the macro's pin edge; the macro holds its output
    // between reads, so it captures every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_word <= '0;
        end else begin
            capture_word <= read_data;
        end
    end

    assign delivered_word = capture_look ? look_word : capture_word;

    // ------------------------------------------------------------------
    // Time reconstruction and output
    // ------------------------------------------------------------------

    // The ring spans less than one epoch, so a stored time stamp belongs
    // to the epoch of the newest write or to the one before it.
    logic [13:0] stored_time;
    logic [1:0]  stored_epoch;

    assign stored_time  = delivered_word[31:18];
    assign stored_epoch = ring_newest[15:14] - {1'b0, (stored_time > ring_newest[13:0])};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid    <= 1'b0;
            out_marker   <= 1'b0;
            out_address  <= '0;
            out_word     <= '0;
            out_time     <= '0;
            marker_epoch <= 2'd1;
        end else begin
            out_valid   <= capture_valid & ~rewind;
            out_marker  <= capture_marker;
            out_address <= capture_address;
            out_word    <= delivered_word;
            if (capture_marker) begin
                out_time <= {marker_epoch, 14'd0};
            end else begin
                out_time <= {stored_epoch, stored_time};
            end
            if (capture_valid & capture_marker & ~rewind) begin
                marker_epoch <= marker_epoch + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bound
    // ------------------------------------------------------------------

    // While anything read or still to read lies in the ring, the last
    // presented time bounds it; otherwise the stage's R and head do. After
    // a rewind the retain time holds until the first word is presented.
    logic        rewound;
    logic [15:0] last_presented;
    logic [15:0] last_presented_next;
    logic [15:0] stage_bound;
    logic        undelivered;

    assign last_presented_next = rewind ? retain_time : (out_valid ? out_time : last_presented);
    assign stage_bound         = (head_valid & head_due & (head_age != 12'd0)) ? head_time : read_position;
    assign undelivered         = (ring_unread != 11'd0) | access_valid | capture_valid | rewound;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rewound        <= 1'b0;
            last_presented <= '0;
            out_bound      <= '0;
        end else begin
            rewound        <= KEEP & (rewind | (rewound & ~out_valid));
            last_presented <= last_presented_next;
            out_bound      <= (undelivered | rewind) ? last_presented_next : stage_bound;
        end
    end

    // ------------------------------------------------------------------
    // Look-ahead over p clusters that no n cluster can match
    // ------------------------------------------------------------------

    // The look-ahead cluster is judged against the pairer's skip bound in
    // every cycle once it has arrived. When it lies below the bound, the
    // ring is in time order, so every unread cluster before it is passed
    // over. The decision is registered, because the compare is too long
    // to steer the read in the same cycle.
    logic [13:0] look_time;
    logic [1:0]  look_epoch;
    logic        look_clock;

    assign look_time     = look_word[31:18];
    assign look_epoch    = ring_newest[15:14] - {1'b0, (look_time > ring_newest[13:0])};
    assign look_ready    = look_valid & ~probe_access & ~probe_capture;
    assign pass          = look_ready & ~take_look & ~skip & ~rewind & earlier({look_epoch, look_time}, skip_time);
    assign skip_distance = look_address - {read_lap, ring_read};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_access  <= 1'b0;
            probe_capture <= 1'b0;
            look_valid    <= 1'b0;
            look_address  <= '0;
            skip          <= 1'b0;
        end else begin
            probe_access  <= probe_issue;
            probe_capture <= probe_access & ~rewind;
            skip          <= pass;
            if (rewind) begin
                look_valid <= 1'b0;
            end else if (probe_issue) begin
                look_valid <= 1'b1;
            end else if (take_look) begin
                look_valid <= 1'b0;
            end
            if (probe_issue) begin
                look_address <= probe_address;
            end
        end
    end

    // Kept word
    shp_clock_gate u_look_gate (
        .clk     (clk),
        .enable  (probe_capture),
        .scan_en (scan_en),
        .gclk    (look_clock)
    );

    always_ff @(posedge look_clock or negedge rst_n) begin
        if (!rst_n) begin
            look_word <= '0;
        end else begin
            look_word <= capture_word;
        end
    end

    logic unused_word;

    assign unused_word = ^in_word[31:18];

endmodule

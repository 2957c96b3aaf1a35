// ----------------------------------------------------------------------
// shp_pairer.sv   p-cluster window, n-cluster compare, pair emission
// ----------------------------------------------------------------------

module shp_pairer #(
    parameter int unsigned WINDOW_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  param_t,
    input  logic [6:0]  param_q,
    input  logic [15:0] n_position,
    input  logic        p_valid,
    input  logic [31:0] p_word,
    input  logic [15:0] p_time,
    input  logic [9:0]  p_address,
    input  logic [15:0] p_bound,
    output logic [1:0]  p_credit,
    output logic        p_rewind,
    output logic [9:0]  p_retain_address,
    output logic [15:0] p_retain_time,
    output logic [15:0] p_skip_time,
    input  logic        n_valid,
    input  logic        n_marker,
    input  logic [31:0] n_word,
    input  logic [15:0] n_time,
    input  logic [15:0] n_bound,
    input  logic [22:0] n_range,
    output logic        n_credit,
    input  logic        record_room,
    output logic        record_valid,
    output logic [55:0] record,
    output logic        n_retired,
    output logic        overflow,
    output logic        n_aged
);

    // ------------------------------------------------------------------
    // Sizes
    // ------------------------------------------------------------------

    // The window holds EXTRA entries beyond WINDOW_DEPTH, so p clusters for
    // later n clusters can be admitted before the waiting n cluster is
    // compared. Two spill slots keep entries whose pairs are not yet sent.
    localparam int unsigned EXTRA      = 4;
    localparam int unsigned POSITIONS  = WINDOW_DEPTH + EXTRA;
    localparam int unsigned SLOTS      = POSITIONS + 2;
    localparam int unsigned P_QUEUE    = 8;
    localparam int unsigned N_QUEUE    = 11;
    localparam int unsigned GROUPS     = 6;
    localparam int unsigned COUNT_BITS = $clog2(WINDOW_DEPTH + 1);
    localparam int unsigned HELD_BITS  = $clog2(POSITIONS + P_QUEUE + 1);

    localparam logic [1:0] KIND_NONE   = 2'd0;
    localparam logic [1:0] KIND_PAIR   = 2'd1;
    localparam logic [1:0] KIND_MARKER = 2'd2;
    localparam logic [1:0] KIND_EXPIRE = 2'd3;

    // Pass states, one-hot
    localparam int unsigned STATE_NORMAL  = 0;
    localparam int unsigned STATE_DRAIN   = 1;
    localparam int unsigned STATE_REWIND  = 2;
    localparam int unsigned STATE_GROUP   = 3;
    localparam int unsigned STATE_RESTART = 4;

    // ------------------------------------------------------------------
    // Time order on the 16-bit extended time
    // ------------------------------------------------------------------

    function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
        return 1'((first - second) >> 15);
    endfunction

    // ------------------------------------------------------------------
    // Age limit
    // ------------------------------------------------------------------

    // Every held cluster stays within 32,768 units of R, so that each 16-bit
    // compare places it. An n cluster is dropped 24,576 units behind the n
    // sorter's R. No p cluster is held more than T behind the waiting n
    // cluster, so the n limit bounds the p clusters too.
    localparam logic [15:0] AGE_N = 16'd24576;

    logic [15:0] age_n;

    assign age_n = n_position - AGE_N;

    // ------------------------------------------------------------------
    // p queue, head at position 0
    // ------------------------------------------------------------------

    logic        p_queue_valid  [P_QUEUE];
    logic [15:0] p_queue_time   [P_QUEUE];
    logic [10:0] p_queue_strip  [P_QUEUE];
    logic [6:0]  p_queue_charge [P_QUEUE];

    // ------------------------------------------------------------------
    // n queue and the waiting n cluster (stage A)
    // ------------------------------------------------------------------

    logic [57:0]  n_queue [N_QUEUE];
    logic [3:0]   n_write;
    logic [N_QUEUE-1:0] n_read;
    logic [3:0]   n_count;
    logic         front_valid;
    logic [57:0]  front_entry;
    logic [15:0]  front_time;

    logic         a_valid;
    logic         a_fresh;
    logic         a_marker;
    logic [15:0]  a_time;
    logic [15:0]  a_limit;
    logic [15:0]  a_low;
    logic [4:0]   a_twice_t;
    logic [10:0]  a_strip;
    logic [6:0]   a_charge;
    logic [22:0]  a_range;

    // ------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------

    logic [15:0]  window_time   [SLOTS];
    logic [10:0]  window_strip  [SLOTS];
    logic [6:0]   window_charge [SLOTS];
    logic         window_valid  [POSITIONS];

    // ------------------------------------------------------------------
    // Compare stage (C1)
    // ------------------------------------------------------------------

    logic [1:0]           c1_kind;
    logic                 c1_pass;
    logic                 c1_partial;
    logic [15:0]          c1_time;
    logic [10:0]          c1_strip;
    logic [6:0]           c1_charge;
    logic                 c1_enable;
    logic [POSITIONS-1:0] c1_in_time;
    logic [POSITIONS-1:0] c1_in_charge;
    logic [POSITIONS-1:0] c1_in_strip;
    logic [POSITIONS-1:0] c1_expired;
    logic                 c1_busy;

    // ------------------------------------------------------------------
    // Match groups, one per compared n cluster or marker
    // ------------------------------------------------------------------

    logic             group_used    [GROUPS];
    logic             group_marker  [GROUPS];
    logic [15:0]      group_time    [GROUPS];
    logic [10:0]      group_strip   [GROUPS];
    logic [6:0]       group_charge  [GROUPS];
    logic [SLOTS-1:0] group_pending [GROUPS];
    logic [2:0]       group_write;
    logic [GROUPS-1:0] group_read;
    logic [2:0]       group_count;

    // ------------------------------------------------------------------
    // Pass state
    // ------------------------------------------------------------------

    logic [4:0]            pass_state;
    logic [COUNT_BITS-1:0] pass_count;
    logic                  pass_full;
    logic                  pass_q_hold;
    logic [6:0]            pass_q;
    logic                  normal;
    logic                  in_group;

    assign normal   = pass_state[STATE_NORMAL];
    assign in_group = pass_state[STATE_GROUP];

    // ------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------

    // Admission and readiness read flags that the cycle before prepared
    // for the three queue heads, the p stream's bound and the window
    // entries that bound the extra entries, so no time compare comes
    // before the shift select.
    logic        head_within [3];
    logic        head_expired;
    logic        bound_within;
    logic        beyond [EXTRA];
    logic        spill_one;
    logic        spill_two;
    logic        live [WINDOW_DEPTH-2:POSITIONS-1];
    logic        normal_first;
    logic        normal_second;
    logic        group_admit;
    logic        group_discard;
    logic        group_split;
    logic        group_passed;
    logic        admit_first;
    logic        admit_second;
    logic        pop_first;
    logic [1:0]  admitted;
    logic [1:0]  taken;
    logic        next_within;
    logic        ready;
    logic        crowd;
    logic        crowd_beyond;
    logic        room;
    logic        advance;
    logic        pass_compare;
    logic        pass_last;
    logic        release_a;
    logic        compare_any;
    logic        expire_pop;
    logic        a_stale;
    logic        n_drop;
    logic        absorb;
    logic        debt_send;
    logic        debt_any;
    logic [7:0]  debt;
    logic [1:0]  debt_epoch;
    logic        drained;

    always_comb begin
        spill_one = 1'b0;
        spill_two = 1'b0;
        for (int g = 0; g < GROUPS; g++) begin
            spill_one = spill_one | group_pending[g][SLOTS-1];
            spill_two = spill_two | group_pending[g][SLOTS-2];
        end
    end

    // A p cluster within the limit is always admitted; one beyond it only
    // while fewer than EXTRA such entries are in the window. No admission
    // pushes a live entry, valid and not expired for the limit's n
    // cluster, out of the compared positions.
    assign normal_first  = normal & p_queue_valid[0] & ~expire_pop & (head_within[0] | ~beyond[EXTRA-1]) & ~spill_one & ~live[POSITIONS-1];
    assign normal_second = p_queue_valid[1] & (head_within[0] | ~beyond[EXTRA-2]) & ~spill_two & ~live[POSITIONS-2];

    // In passes one p cluster moves per cycle: an expired one is dropped,
    // one within the limit is admitted until the group is full.
    assign group_discard = in_group & p_queue_valid[0] & head_expired;
    assign group_admit   = in_group & p_queue_valid[0] & ~head_expired & head_within[0] & ~pass_full & ~spill_one;
    assign group_split   = p_queue_valid[0] & ~head_expired & head_within[0] & pass_full;
    assign group_passed  = p_queue_valid[0] ? ~head_within[0] : ~bound_within;

    assign admit_first  = normal_first | group_admit;
    assign admit_second = normal_first & normal_second;
    assign admitted     = {admit_second, admit_first & ~admit_second};
    assign pop_first    = admit_first | group_discard | expire_pop;
    assign taken        = {admit_second, pop_first & ~admit_second};

    // The n cluster is ready when the first p cluster left in the queue,
    // or the p stream's bound when the queue empties, is beyond its limit.
    always_comb begin
        if (admit_second) begin
            next_within = p_queue_valid[2] ? head_within[2] : bound_within;
        end else if (admit_first) begin
            next_within = p_queue_valid[1] ? head_within[1] : bound_within;
        end else begin
            next_within = p_queue_valid[0] ? head_within[0] : bound_within;
        end
    end

    // More than WINDOW_DEPTH entries in range once the queue heads within
    // the limit are admitted. Those heads leave no entry beyond the limit,
    // and otherwise the entries beyond it form a prefix of at most EXTRA.
    always_comb begin
        crowd_beyond = 1'b0;
        for (int j = 0; j < EXTRA; j++) begin
            crowd_beyond = crowd_beyond | (live[WINDOW_DEPTH+j] & ~beyond[j]);
        end
        if (head_within[1]) begin
            crowd = live[WINDOW_DEPTH-2];
        end else if (head_within[0]) begin
            crowd = live[WINDOW_DEPTH-1];
        end else begin
            crowd = crowd_beyond;
        end
    end

    assign ready        = ~next_within;
    assign room         = (group_count + {2'd0, c1_busy}) < 3'(GROUPS);
    assign advance      = normal & a_valid & ~debt_any & ~n_drop & (a_marker | (ready & ~crowd)) & room;
    assign pass_last    = group_passed;
    assign pass_compare = in_group & room & ~n_drop & (group_split | group_passed);
    assign release_a    = advance | (pass_compare & pass_last) | n_drop | absorb;
    assign compare_any  = advance | pass_compare;
    assign p_credit     = taken;

    // ------------------------------------------------------------------
    // Drops at the age limit
    // ------------------------------------------------------------------

    // A waiting n cluster past the limit leaves without a compare, also in
    // the middle of its passes. An expired queue head leaves without
    // admission, because the spill slots can hold admission while every
    // match group waits, and the p sorter must not keep it.
    assign n_drop     = a_valid & a_stale & ~a_marker & (normal | pass_state[STATE_DRAIN] | in_group);
    assign expire_pop = normal & p_queue_valid[0] & head_expired;

    // An epoch marker that cannot be sent before the limit is kept as a
    // count and sent in order once a group is free. Later markers join the
    // count, and no later n cluster is compared until it is sent.
    assign debt_any  = (debt != 8'd0);
    assign absorb    = normal & a_valid & a_marker & (debt_any | (a_stale & ~room));
    assign debt_send = normal & debt_any & room;

    // A marker's time is its epoch boundary, so the epoch bits hold it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debt       <= '0;
            debt_epoch <= '0;
        end else begin
            if (absorb & ~debt_send) begin
                debt <= debt + 8'd1;
            end else if (debt_send & ~absorb) begin
                debt <= debt - 8'd1;
            end
            if (absorb & ~debt_any) begin
                debt_epoch <= a_time[15:14];
            end else if (debt_send) begin
                debt_epoch <= debt_epoch + 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pass control
    // ------------------------------------------------------------------

    // A crowded n cluster is taken in passes when an admission within its
    // limit would push a live entry out, or when it is ready with more than
    // WINDOW_DEPTH entries in range. It waits for this one cycle after its
    // load, so that the expiry of the window against it is complete before
    // the oldest p cluster still needed is fixed.
    logic trigger;

    assign trigger = normal & a_valid & ~a_marker & ~a_fresh & ~debt_any & ~n_drop & ((head_within[0] & live[POSITIONS-1] & ~expire_pop) | (ready & crowd));
    assign drained = (group_count == 3'd0) & ~c1_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_state  <= 5'(1 << STATE_NORMAL);
            p_rewind    <= 1'b0;
            pass_count  <= '0;
            pass_full   <= 1'b0;
            pass_q_hold <= 1'b0;
            pass_q      <= '0;
        end else begin
            p_rewind <= 1'b0;
            if (pass_state[STATE_NORMAL] & trigger) begin
                pass_state <= 5'(1 << STATE_DRAIN);
            end
            if (pass_state[STATE_DRAIN] & n_drop) begin
                pass_state <= 5'(1 << STATE_NORMAL);
            end else if (pass_state[STATE_DRAIN] & drained) begin
                pass_state <= 5'(1 << STATE_REWIND);
                p_rewind   <= 1'b1;
            end
            if (pass_state[STATE_REWIND]) begin
                pass_state <= 5'(1 << STATE_GROUP);
            end
            if ((pass_compare & pass_last) | (in_group & n_drop)) begin
                pass_state <= 5'(1 << STATE_RESTART);
                p_rewind   <= 1'b1;
            end
            if (pass_state[STATE_RESTART]) begin
                pass_state <= 5'(1 << STATE_NORMAL);
            end

            if (pass_compare | p_rewind) begin
                pass_count <= '0;
                pass_full  <= 1'b0;
            end else if (group_admit) begin
                pass_count <= pass_count + 1'b1;
                pass_full  <= (pass_count == COUNT_BITS'(WINDOW_DEPTH - 1));
            end

            // Q of the first group holds for the later groups
            if (pass_compare & ~pass_q_hold) begin
                pass_q <= param_q;
            end
            pass_q_hold <= in_group & (pass_q_hold | pass_compare);
        end
    end

    // ------------------------------------------------------------------
    // p queue update
    // ------------------------------------------------------------------

    logic        p_kept_valid  [P_QUEUE];
    logic [15:0] p_kept_time   [P_QUEUE];
    logic [10:0] p_kept_strip  [P_QUEUE];
    logic [6:0]  p_kept_charge [P_QUEUE];

    always_comb begin
        for (int i = 0; i < P_QUEUE; i++) begin
            p_kept_valid[i]  = 1'b0;
            p_kept_time[i]   = p_queue_time[i];
            p_kept_strip[i]  = p_queue_strip[i];
            p_kept_charge[i] = p_queue_charge[i];
            if (admit_second) begin
                if (i + 2 < P_QUEUE) begin
                    p_kept_valid[i]  = p_queue_valid[i+2];
                    p_kept_time[i]   = p_queue_time[i+2];
                    p_kept_strip[i]  = p_queue_strip[i+2];
                    p_kept_charge[i] = p_queue_charge[i+2];
                end
            end else if (pop_first) begin
                if (i + 1 < P_QUEUE) begin
                    p_kept_valid[i]  = p_queue_valid[i+1];
                    p_kept_time[i]   = p_queue_time[i+1];
                    p_kept_strip[i]  = p_queue_strip[i+1];
                    p_kept_charge[i] = p_queue_charge[i+1];
                end
            end else begin
                p_kept_valid[i] = p_queue_valid[i];
            end
        end
    end

    // A rewind empties the queue and drops the word presented with it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < P_QUEUE; i++) begin
                p_queue_valid[i]  <= 1'b0;
                p_queue_time[i]   <= '0;
                p_queue_strip[i]  <= '0;
                p_queue_charge[i] <= '0;
            end
        end else begin
            for (int i = 0; i < P_QUEUE; i++) begin
                if (p_valid & ~p_kept_valid[i] & ((i == 0) || p_kept_valid[(i == 0) ? 0 : i-1])) begin
                    p_queue_valid[i]  <= ~p_rewind;
                    p_queue_time[i]   <= p_time;
                    p_queue_strip[i]  <= p_word[17:7];
                    p_queue_charge[i] <= p_word[6:0];
                end else begin
                    p_queue_valid[i]  <= p_kept_valid[i] & ~p_rewind;
                    p_queue_time[i]   <= p_kept_time[i];
                    p_queue_strip[i]  <= p_kept_strip[i];
                    p_queue_charge[i] <= p_kept_charge[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // n queue: clock-gated entries behind a front register
    // ------------------------------------------------------------------

    // The oldest queued n cluster waits in front_entry, so stage A and the
    // admission flags read it from flops. With the 11 entries behind it the
    // queue holds the n sorter's 12 credits.
    logic         load_a;
    logic         front_free;
    logic         front_load;
    logic         buffer_any;
    logic         bypass;
    logic [57:0]  n_arriving;

    assign load_a      = (~a_valid | release_a) & front_valid;
    assign n_credit    = load_a;
    assign front_free  = ~front_valid | load_a;
    assign buffer_any  = (n_count != 4'd0);
    assign front_load  = front_free & (buffer_any | n_valid);
    assign bypass      = front_free & ~buffer_any & n_valid;
    assign n_arriving  = {n_time, n_marker, n_word[17:7], n_word[6:0], n_range};
    assign front_time  = front_entry[57:42];

    for (genvar e = 0; e < N_QUEUE; e++) begin : g_n_entry
        logic entry_clock;

        shp_clock_gate u_gate (
            .clk     (clk),
            .enable  (n_valid & ~bypass & (n_write == 4'(e))),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        logic [57:0] entry;

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= n_arriving;
            end
        end

        assign n_queue[e] = entry;
    end

    // The read pointer is one-hot, so each of its bits selects one entry
    // and no binary decode fans out to the whole queue.
    logic [57:0] n_oldest;

    always_comb begin
        n_oldest = '0;
        for (int e = 0; e < N_QUEUE; e++) begin
            n_oldest = n_oldest | (n_read[e] ? n_queue[e] : 58'd0);
        end
    end

    logic front_clock;

    shp_clock_gate u_front_gate (
        .clk     (clk),
        .enable  (front_load),
        .scan_en (scan_en),
        .gclk    (front_clock)
    );

    always_ff @(posedge front_clock or negedge rst_n) begin
        if (!rst_n) begin
            front_entry <= '0;
        end else begin
            front_entry <= buffer_any ? n_oldest : n_arriving;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_valid <= 1'b0;
            n_write    <= '0;
            n_read     <= N_QUEUE'(1);
            n_count    <= '0;
        end else begin
            front_valid <= front_load | (front_valid & ~load_a);
            if (n_valid & ~bypass) begin
                n_write <= (n_write == 4'(N_QUEUE - 1)) ? 4'd0 : n_write + 4'd1;
            end
            if (front_free & buffer_any) begin
                n_read <= {n_read[N_QUEUE-2:0], n_read[N_QUEUE-1]};
            end
            n_count <= n_count + {3'd0, n_valid & ~bypass} - {3'd0, front_free & buffer_any};
        end
    end

    // ------------------------------------------------------------------
    // Stage A
    // ------------------------------------------------------------------

    // With no n cluster waiting, the limit follows the n stream's bound,
    // which no later n cluster can precede. The bound's limits are
    // registered on their own, so only one adder feeds each select. The
    // stage's fields sit behind a clock gate that opens whenever the stage
    // is free, and the head's valid bit alone picks their source. An n
    // cluster in passes holds the stage until its last group.
    logic         a_free;
    logic         a_next_valid;
    logic [15:0]  bound_limit;
    logic [15:0]  bound_low;

    assign a_free       = ~a_valid | release_a;
    assign a_next_valid = load_a | (a_valid & ~release_a);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bound_limit <= '0;
            bound_low   <= '0;
            a_valid     <= 1'b0;
            a_fresh     <= 1'b0;
            a_stale     <= 1'b0;
        end else begin
            bound_limit <= n_bound + {12'd0, param_t};
            bound_low   <= n_bound - {12'd0, param_t};
            a_valid     <= a_next_valid;
            a_fresh     <= load_a;
            a_stale     <= load_a ? earlier(front_time, age_n) : earlier(a_time, age_n);
        end
    end

    logic a_clock;

    shp_clock_gate u_a_gate (
        .clk     (clk),
        .enable  (a_free),
        .scan_en (scan_en),
        .gclk    (a_clock)
    );

    always_ff @(posedge a_clock or negedge rst_n) begin
        if (!rst_n) begin
            a_marker  <= 1'b0;
            a_time    <= '0;
            a_limit   <= '0;
            a_low     <= '0;
            a_twice_t <= '0;
            a_strip   <= '0;
            a_charge  <= '0;
            a_range   <= '0;
        end else begin
            a_marker  <= front_valid & front_entry[41];
            a_time    <= front_valid ? front_time : n_bound;
            a_limit   <= front_valid ? front_time + {12'd0, param_t} : bound_limit;
            a_low     <= front_valid ? front_time - {12'd0, param_t} : bound_low;
            a_twice_t <= {param_t, 1'b0};
            a_strip   <= front_entry[40:30];
            a_charge  <= front_entry[29:23];
            a_range   <= front_entry[22:0];
        end
    end

    // ------------------------------------------------------------------
    // Compare, prepared in stage A
    // ------------------------------------------------------------------

    // The n cluster in stage A is compared with every cluster that can sit
    // in the window in the next cycle: the window entries and the two queue
    // heads. The results move with this cycle's admission into C1, which
    // then only combines flags. Source k is queue head 1 for k = 0, queue
    // head 0 for k = 1 and window entry k - 2 above.
    // d = t_p - (t_n - T): in time when 0 <= d <= 2T, expired when d < 0,
    // newer than the n limit when d > 2T.
    localparam int unsigned SOURCES_A = POSITIONS + 2;

    logic [15:0]          compare_time   [SOURCES_A];
    logic [10:0]          compare_strip  [SOURCES_A];
    logic [6:0]           compare_charge [SOURCES_A];
    logic [SOURCES_A-1:0] source_in_time;
    logic [SOURCES_A-1:0] source_in_charge;
    logic [SOURCES_A-1:0] source_in_strip;
    logic [SOURCES_A-1:0] source_expired;
    logic [6:0]           compare_q;
    logic [7:0]           charge_low;
    logic [7:0]           twice_q;

    assign compare_q  = pass_q_hold ? pass_q : param_q;
    assign charge_low = {1'b0, a_charge} - {1'b0, compare_q};
    assign twice_q    = {compare_q, 1'b0};

    always_comb begin
        compare_time[0]   = p_queue_time[1];
        compare_strip[0]  = p_queue_strip[1];
        compare_charge[0] = p_queue_charge[1];
        compare_time[1]   = p_queue_time[0];
        compare_strip[1]  = p_queue_strip[0];
        compare_charge[1] = p_queue_charge[0];
        for (int k = 2; k < SOURCES_A; k++) begin
            compare_time[k]   = window_time[k-2];
            compare_strip[k]  = window_strip[k-2];
            compare_charge[k] = window_charge[k-2];
        end
        for (int k = 0; k < SOURCES_A; k++) begin
            logic [15:0] difference;
            logic [8:0]  charge_gap;
            difference          = compare_time[k] - a_low;
            charge_gap          = {2'b00, compare_charge[k]} - {charge_low[7], charge_low};
            source_in_time[k]   = ~difference[15] & (difference[14:5] == 10'd0) & (difference[4:0] <= a_twice_t);
            source_in_charge[k] = ~charge_gap[8] & (charge_gap[7:0] <= twice_q);
            source_in_strip[k]  = (compare_strip[k] >= a_range[10:0]) & (compare_strip[k] <= a_range[21:11]);
            source_expired[k]   = difference[15];
        end
    end

    // ------------------------------------------------------------------
    // C1 load: an advancing n cluster or marker, else expiry only
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_kind      <= KIND_NONE;
            c1_pass      <= 1'b0;
            c1_partial   <= 1'b0;
            c1_time      <= '0;
            c1_strip     <= '0;
            c1_charge    <= '0;
            c1_enable    <= 1'b0;
            c1_in_time   <= '0;
            c1_in_charge <= '0;
            c1_in_strip  <= '0;
            c1_expired   <= '0;
        end else begin
            if (compare_any) begin
                c1_kind <= a_marker ? KIND_MARKER : KIND_PAIR;
            end else if (debt_send) begin
                c1_kind <= KIND_MARKER;
            end else begin
                c1_kind <= KIND_EXPIRE;
            end
            c1_pass    <= pass_compare;
            c1_partial <= pass_compare & ~pass_last;
            c1_time    <= debt_send ? {debt_epoch, 14'd0} : a_time;
            c1_strip   <= a_strip;
            c1_charge  <= a_charge;
            c1_enable  <= a_range[22];
            for (int i = 0; i < POSITIONS; i++) begin
                c1_in_time[i]   <= source_in_time[2+i-32'(admitted)];
                c1_in_charge[i] <= source_in_charge[2+i-32'(admitted)];
                c1_in_strip[i]  <= source_in_strip[2+i-32'(admitted)];
                c1_expired[i]   <= source_expired[2+i-32'(admitted)];
            end
        end
    end

    // ------------------------------------------------------------------
    // Window compare
    // ------------------------------------------------------------------

    // An n cluster is compared only with at most WINDOW_DEPTH entries in
    // range, so every valid entry in time is its own.
    logic [POSITIONS-1:0] match;

    always_comb begin
        for (int i = 0; i < POSITIONS; i++) begin
            match[i] = (c1_kind == KIND_PAIR) & c1_enable & window_valid[i] & c1_in_time[i] & c1_in_charge[i] & c1_in_strip[i];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow  <= 1'b0;
            n_retired <= 1'b0;
        end else begin
            overflow  <= (c1_kind == KIND_PAIR) & c1_pass & ~c1_partial;
            n_retired <= (c1_kind == KIND_PAIR) & ~c1_partial;
        end
    end

    // ------------------------------------------------------------------
    // Window shift: clock-gated data, valid flags
    // ------------------------------------------------------------------

    logic shift;

    assign shift = admit_first;

    for (genvar e = 0; e < SLOTS; e++) begin : g_window_entry
        logic entry_clock;

        shp_clock_gate u_gate (
            .clk     (clk),
            .enable  (shift),
            .scan_en (scan_en),
            .gclk    (entry_clock)
        );

        logic [15:0] entry_time;
        logic [10:0] entry_strip;
        logic [6:0]  entry_charge;
        logic [15:0] source_time;
        logic [10:0] source_strip;
        logic [6:0]  source_charge;

        // Entry 0 takes the newest admitted cluster, entry 1 the older of
        // two; deeper entries move by one or two positions.
        if (e == 0) begin : g_first
            assign source_time   = admit_second ? p_queue_time[1]   : p_queue_time[0];
            assign source_strip  = admit_second ? p_queue_strip[1]  : p_queue_strip[0];
            assign source_charge = admit_second ? p_queue_charge[1] : p_queue_charge[0];
        end else if (e == 1) begin : g_second
            assign source_time   = admit_second ? p_queue_time[0]   : window_time[0];
            assign source_strip  = admit_second ? p_queue_strip[0]  : window_strip[0];
            assign source_charge = admit_second ? p_queue_charge[0] : window_charge[0];
        end else begin : g_deeper
            assign source_time   = admit_second ? window_time[e-2]   : window_time[e-1];
            assign source_strip  = admit_second ? window_strip[e-2]  : window_strip[e-1];
            assign source_charge = admit_second ? window_charge[e-2] : window_charge[e-1];
        end

        always_ff @(posedge entry_clock or negedge rst_n) begin
            if (!rst_n) begin
                entry_time   <= '0;
                entry_strip  <= '0;
                entry_charge <= '0;
            end else begin
                entry_time   <= source_time;
                entry_strip  <= source_strip;
                entry_charge <= source_charge;
            end
        end

        assign window_time[e]   = entry_time;
        assign window_strip[e]  = entry_strip;
        assign window_charge[e] = entry_charge;
    end

    // A group compare in passes and a rewind empty the window. The data
    // stays for the pairs still pending.
    logic keep_valid [POSITIONS];

    always_comb begin
        for (int i = 0; i < POSITIONS; i++) begin
            keep_valid[i] = window_valid[i] & ~((c1_kind != KIND_NONE) & c1_expired[i]) & ~c1_pass & ~p_rewind;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < POSITIONS; i++) begin
                window_valid[i] <= 1'b0;
            end
        end else begin
            for (int i = 0; i < POSITIONS; i++) begin
                if (admit_second) begin
                    window_valid[i] <= (i < 2) ? 1'b1 : keep_valid[(i < 2) ? 0 : i-2];
                end else if (admit_first) begin
                    window_valid[i] <= (i < 1) ? 1'b1 : keep_valid[(i < 1) ? 0 : i-1];
                end else begin
                    window_valid[i] <= keep_valid[i];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Admission flags for the next cycle
    // ------------------------------------------------------------------

    // The next limit is that of the n cluster loaded from the queue, or
    // else the present one. While no n cluster waits, the limit follows
    // the n stream's bound and the flags trail it by one cycle, which
    // only delays an admission because the bound never moves back.
    localparam int unsigned SOURCES = 7 + EXTRA;
    localparam int unsigned ARRIVING = 5;
    localparam int unsigned BOUND    = 6;

    function automatic logic within_load(input logic [15:0] time_p, input logic [15:0] time_n, input logic [3:0] t);
        logic [15:0] difference_p;
        difference_p = time_p - time_n;
        return difference_p[15] | ((difference_p[14:4] == 11'd0) & (difference_p[3:0] <= t));
    endfunction

    // Sources 0 to 4 are queue entries, 5 the arriving p cluster, 6 the p
    // stream's bound and 7 up the window entries that can hold the extra
    // entries in the next cycle.
    logic [15:0]        source_time [SOURCES];
    logic [SOURCES-1:0] keep_within;
    logic [SOURCES-1:0] load_within;
    logic [SOURCES-1:0] next_within_of;
    logic [ARRIVING:0]  keep_expired;
    logic               head_valid_next  [3];
    logic [3:0]         head_pick        [3];
    logic               head_within_next [3];
    logic               beyond_next      [EXTRA];

    always_comb begin
        for (int k = 0; k < 5; k++) begin
            source_time[k] = p_queue_time[k];
        end
        source_time[ARRIVING] = p_time;
        source_time[BOUND]    = p_bound;
        for (int k = 0; k < EXTRA; k++) begin
            source_time[7+k] = window_time[k];
        end
        for (int k = 0; k < SOURCES; k++) begin
            keep_within[k] = ~earlier(a_limit, source_time[k]);
            load_within[k] = within_load(source_time[k], front_time, param_t);
        end
        // Against the present limit only. A newly loaded n cluster's limit
        // is never lower while T holds, so the flag stays true a cycle later.
        for (int k = 0; k <= ARRIVING; k++) begin
            keep_expired[k] = earlier(source_time[k], a_low);
        end
    end

    assign next_within_of = load_a ? load_within : keep_within;

    // A head of the next cycle is a kept queue entry or the arriving one
    always_comb begin
        for (int i = 0; i < 3; i++) begin
            head_valid_next[i] = ~p_rewind & (p_kept_valid[i] | (p_valid & ((i == 0) || p_kept_valid[(i == 0) ? 0 : i-1])));
            head_pick[i]       = p_kept_valid[i] ? 4'(i) + {2'd0, taken} : 4'(ARRIVING);
            head_within_next[i] = head_valid_next[i] & next_within_of[head_pick[i]];
        end
    end

    // Window entry j of the next cycle is beyond the next limit. Entries
    // admitted in this cycle come from queue heads 0 and 1.
    always_comb begin
        for (int j = 0; j < EXTRA; j++) begin
            int index;
            index = j - 32'(admitted);
            if (index >= 0) begin
                beyond_next[j] = keep_valid[(index >= 0) ? index : 0] & ~next_within_of[7 + ((index >= 0) ? index : 0)];
            end else begin
                beyond_next[j] = ~next_within_of[(index < 0) ? -index - 1 : 0];
            end
        end
    end

    // Window positions WINDOW_DEPTH-2 up of the next cycle are live. The
    // expiry flags of the n cluster in stage A are those that C1 takes, and
    // an n cluster loaded from the queue has its own compares.
    localparam int unsigned LIVE_FIRST = WINDOW_DEPTH - 2;
    localparam int unsigned LIVE_SOURCE = WINDOW_DEPTH - 4;

    logic [15:0] front_low;
    logic        load_expired [LIVE_SOURCE:POSITIONS-1];
    logic        live_next    [LIVE_FIRST:POSITIONS-1];

    assign front_low = front_time - {12'd0, param_t};

    always_comb begin
        for (int k = LIVE_SOURCE; k < POSITIONS; k++) begin
            load_expired[k] = earlier(window_time[k], front_low);
        end
        for (int i = LIVE_FIRST; i < POSITIONS; i++) begin
            int index;
            index = i - 32'(admitted);
            live_next[i] = keep_valid[index] & ~(load_a ? load_expired[index] : source_expired[2+index]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = LIVE_FIRST; i < POSITIONS; i++) begin
                live[i] <= 1'b0;
            end
        end else begin
            for (int i = LIVE_FIRST; i < POSITIONS; i++) begin
                live[i] <= live_next[i];
            end
        end
    end

    // Dropped n clusters and the skip bound
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            n_aged <= 1'b0;
        end else begin
            n_aged <= n_drop;
        end
    end

    assign p_skip_time = a_time - 16'd15;

    // The flag of the p stream's bound is forced within for the cycle after
    // a rewind, because the bound that the sorter gave in the rewind cycle
    // belongs to the discarded read position.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 3; i++) begin
                head_within[i] <= 1'b0;
            end
            for (int j = 0; j < EXTRA; j++) begin
                beyond[j] <= 1'b0;
            end
            head_expired <= 1'b0;
            bound_within <= 1'b0;
        end else begin
            for (int i = 0; i < 3; i++) begin
                head_within[i] <= head_within_next[i];
            end
            for (int j = 0; j < EXTRA; j++) begin
                beyond[j] <= beyond_next[j];
            end
            head_expired <= head_valid_next[0] & keep_expired[head_pick[0][2:0]];
            bound_within <= p_rewind | next_within_of[BOUND];
        end
    end

    // ------------------------------------------------------------------
    // Oldest p cluster still needed
    // ------------------------------------------------------------------

    // The sorter delivers consecutive ring addresses, and valid window
    // entries are the newest ones, so the oldest held cluster lies as many
    // addresses before the next one as the pairer holds. The value trails
    // the window by one cycle and is fixed from the rewind of a pass until
    // normal operation resumes.
    logic [9:0]           next_address;
    logic [15:0]          last_time;
    logic [HELD_BITS-1:0] held;
    logic                 window_any;
    logic [15:0]          oldest_time;

    always_comb begin
        held        = '0;
        window_any  = 1'b0;
        oldest_time = '0;
        for (int i = 0; i < POSITIONS; i++) begin
            held       = held + HELD_BITS'(window_valid[i]);
            window_any = window_any | window_valid[i];
            if (window_valid[i] & ((i == POSITIONS - 1) || ~window_valid[(i == POSITIONS - 1) ? i : i+1])) begin
                oldest_time = oldest_time | window_time[i];
            end
        end
        for (int i = 0; i < P_QUEUE; i++) begin
            held = held + HELD_BITS'(p_queue_valid[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_address     <= '0;
            last_time        <= '0;
            p_retain_address <= '0;
            p_retain_time    <= '0;
        end else begin
            if (p_rewind) begin
                next_address <= p_retain_address;
                last_time    <= p_retain_time;
            end else if (p_valid) begin
                next_address <= p_address + 10'd1;
                last_time    <= p_time;
            end
            if (normal | pass_state[STATE_DRAIN]) begin
                p_retain_address <= next_address - 10'(held);
                if (window_any) begin
                    p_retain_time <= oldest_time;
                end else if (p_queue_valid[0]) begin
                    p_retain_time <= p_queue_time[0];
                end else begin
                    p_retain_time <= last_time;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Emission, oldest pending entry of the oldest group first
    // ------------------------------------------------------------------

    logic             head_used;
    logic             head_marker;
    logic [15:0]      head_time;
    logic [10:0]      head_strip;
    logic [6:0]       head_charge;
    logic [SLOTS-1:0] head_pending;
    logic [SLOTS-1:0] older;
    logic [SLOTS-1:0] oldest;
    logic [SLOTS-1:0] rest;
    logic             head_any;
    logic             emit_pair;
    logic             emit_marker;
    logic             emit_watermark;
    logic             retire;
    logic             slot_free;
    logic             c1_writes;

    // The read pointer is one-hot, for the same reason as the n queue's
    always_comb begin
        head_used    = 1'b0;
        head_marker  = 1'b0;
        head_time    = '0;
        head_strip   = '0;
        head_charge  = '0;
        head_pending = '0;
        for (int g = 0; g < GROUPS; g++) begin
            if (group_read[g]) begin
                head_used    = head_used | group_used[g];
                head_marker  = head_marker | group_marker[g];
                head_time    = head_time | group_time[g];
                head_strip   = head_strip | group_strip[g];
                head_charge  = head_charge | group_charge[g];
                head_pending = head_pending | group_pending[g];
            end
        end
    end
    assign head_any     = |head_pending;

    // Suffix OR: older[i] is set when a higher (older) slot is pending
    always_comb begin
        logic [SLOTS-1:0] level;
        level = head_pending >> 1;
        for (int s = 1; s < SLOTS; s = s * 2) begin
            level = level | (level >> s);
        end
        older = level;
    end

    assign oldest         = head_pending & ~older;
    assign rest           = head_pending & older;
    assign emit_pair      = head_used & ~head_marker & head_any & record_room;
    assign emit_marker    = head_used & head_marker & record_room;
    assign retire         = head_used & (head_marker ? record_room : (~head_any | (record_room & (rest == '0))));
    assign slot_free      = ~head_used | (~head_marker & ~head_any);
    // An n cluster without a match takes no group and no emission cycle.
    // The free group at group_write takes every compared n cluster's
    // fields and matches, and the match only decides whether it is used,
    // so the wide group registers do not wait for the match result.
    assign c1_busy        = (c1_kind == KIND_PAIR) | (c1_kind == KIND_MARKER);
    assign c1_writes      = ((c1_kind == KIND_PAIR) & (|match)) | (c1_kind == KIND_MARKER);

    // ------------------------------------------------------------------
    // Watermarks
    // ------------------------------------------------------------------

    // watermark_time bounds the n time of every pair not yet sent. A
    // watermark goes out in a free slot once it is 16 units past the last
    // record, within the same epoch.
    logic [15:0] watermark_time;
    logic [15:0] last_sent;
    logic        watermark_due;

    assign watermark_due  = ~earlier(watermark_time, last_sent + 16'd16) & (watermark_time[15:14] == last_sent[15:14]);
    assign emit_watermark = slot_free & record_room & watermark_due & ~debt_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            watermark_time <= '0;
            last_sent      <= '0;
        end else begin
            if (group_count != 3'd0) begin
                watermark_time <= head_time;
            end else if (c1_busy) begin
                watermark_time <= c1_time;
            end else if (a_valid) begin
                watermark_time <= a_time;
            end else if (front_valid) begin
                watermark_time <= front_time;
            end else begin
                watermark_time <= n_bound;
            end
            if (emit_pair | emit_marker) begin
                last_sent <= head_time;
            end else if (emit_watermark) begin
                last_sent <= watermark_time;
            end
        end
    end

    // ------------------------------------------------------------------
    // Record
    // ------------------------------------------------------------------

    logic [15:0] pair_time;
    logic [10:0] pair_strip;
    logic [6:0]  pair_charge;
    logic [4:0]  pair_difference;

    always_comb begin
        pair_time   = '0;
        pair_strip  = '0;
        pair_charge = '0;
        for (int i = 0; i < SLOTS; i++) begin
            if (oldest[i]) begin
                pair_time   = pair_time | window_time[i];
                pair_strip  = pair_strip | window_strip[i];
                pair_charge = pair_charge | window_charge[i];
            end
        end
    end

    assign pair_difference = pair_time[4:0] - head_time[4:0];
    assign record_valid    = emit_pair | emit_marker | emit_watermark;

    always_comb begin
        if (emit_pair) begin
            record = {1'b0, head_time[13:0], pair_difference, pair_strip, head_strip, pair_charge, head_charge};
        end else if (emit_marker) begin
            record = {1'b1, head_time[13:0], 1'b1, 40'd0};
        end else begin
            record = {1'b1, watermark_time[13:0], 1'b0, 40'd0};
        end
    end

    // ------------------------------------------------------------------
    // Group update
    // ------------------------------------------------------------------

    logic [SLOTS-1:0] match_slots;
    logic [SLOTS-1:0] pending_base [GROUPS];
    logic [2:0]       group_count_kept;
    logic [2:0]       group_count_up;

    // Both counts are formed ahead of the late match result
    assign group_count_kept = group_count - {2'd0, retire};
    assign group_count_up   = group_count_kept + 3'd1;

    assign match_slots = {2'b00, match};

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            if (c1_busy & (group_write == 3'(g))) begin
                pending_base[g] = match_slots;
            end else if (emit_pair & group_read[g]) begin
                pending_base[g] = group_pending[g] & ~oldest;
            end else begin
                pending_base[g] = group_pending[g];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_write <= '0;
            group_read  <= GROUPS'(1);
            group_count <= '0;
            for (int g = 0; g < GROUPS; g++) begin
                group_used[g]    <= 1'b0;
                group_marker[g]  <= 1'b0;
                group_time[g]    <= '0;
                group_strip[g]   <= '0;
                group_charge[g]  <= '0;
                group_pending[g] <= '0;
            end
        end else begin
            if (c1_writes) begin
                group_write <= (group_write == 3'(GROUPS - 1)) ? 3'd0 : group_write + 3'd1;
            end
            if (retire) begin
                group_read <= {group_read[GROUPS-2:0], group_read[GROUPS-1]};
            end
            group_count <= c1_writes ? group_count_up : group_count_kept;
            for (int g = 0; g < GROUPS; g++) begin
                if (admit_second) begin
                    group_pending[g] <= pending_base[g] << 2;
                end else if (admit_first) begin
                    group_pending[g] <= pending_base[g] << 1;
                end else begin
                    group_pending[g] <= pending_base[g];
                end
                if (c1_busy & (group_write == 3'(g))) begin
                    group_marker[g] <= (c1_kind == KIND_MARKER);
                    group_time[g]   <= c1_time;
                    group_strip[g]  <= c1_strip;
                    group_charge[g] <= c1_charge;
                end
                if (c1_writes & (group_write == 3'(g))) begin
                    group_used[g] <= 1'b1;
                end else if (retire & group_read[g]) begin
                    group_used[g] <= 1'b0;
                end
            end
        end
    end

    logic unused_word;

    assign unused_word = ^{p_word[31:18], n_word[31:18]};

endmodule

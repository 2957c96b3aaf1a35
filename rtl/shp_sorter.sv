// ----------------------------------------------------------------------
// shp_sorter.sv   Time bucket sort in a two-port SRAM
// ----------------------------------------------------------------------

module shp_sorter #(
    parameter bit          MARKERS = 1'b0,
    parameter int unsigned DELAY   = 160,
    parameter int unsigned CREDITS = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] local_time,
    input  logic        in_valid,
    input  logic [31:0] in_word,
    input  logic [15:0] in_time,
    input  logic        hold,
    input  logic [1:0]  credit_return,
    output logic        out_valid,
    output logic        out_marker,
    output logic [31:0] out_word,
    output logic [15:0] out_time,
    output logic [15:0] out_bound,
    output logic [15:0] bound_stage,
    output logic [15:0] bound_read,
    output logic [15:0] bound_position,
    output logic [1:0]  bound_pick,
    output logic        drop_late,
    output logic        drop_overrun,
    output logic        drop_full
);

    // ------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------

    // A bucket holds up to four clusters of one time unit. occupied marks
    // a bucket with unread clusters; last_slot is the slot written last.
    logic [255:0] occupied;
    logic [1:0]   last_slot [256];

    // read_position is the first bucket not yet started. Buckets up to
    // the local time less DELAY may be started; room_now counts them from
    // the start of the read position's group, room_one from the next group.
    logic [15:0]  read_position;
    logic [11:0]  group_next;
    logic [11:0]  group_after;
    logic         far;
    logic [15:0]  room_now;
    logic [15:0]  room_one;
    logic         marker_pending;
    logic [3:0]   credits;

    // Read request presented to the SRAM and the slots still to read
    logic         read_valid;
    logic         read_marker;
    logic         read_started;
    logic [9:0]   read_address;
    logic [15:0]  read_time;
    logic [1:0]   remaining;

    // Read pipeline
    logic         stage_valid;
    logic         stage_marker;
    logic [15:0]  stage_time;

    // Cluster being written and its bucket state
    logic         write_valid;
    logic [17:0]  write_word;
    logic         write_before;
    logic         write_low;
    logic         write_high;
    logic         write_beyond;
    logic         write_occupied;
    logic [1:0]   write_last;
    logic [7:0]   write_bucket;
    logic [1:0]   write_slot;
    logic         accept;

    // Search result that moves the window one group on
    logic         move_group;

    // ------------------------------------------------------------------
    // Write side, first stage: relations to the next read position
    // ------------------------------------------------------------------

    // A cluster is judged and written one cycle after it arrives. Its group
    // is compared here with both groups that the read position can hold
    // next, and the move decision only selects among the results, so no
    // compare of the arriving time sits in the search loop.
    function automatic logic group_before(input logic [11:0] first, input logic [11:0] second);
        return 1'((first - second) >> 11);
    endfunction

    logic [11:0]  in_group;
    logic [15:0]  reference;
    logic [15:0]  ahead_of_reference;
    logic         is_late;
    logic         is_overrun;
    logic         is_full;
    logic         before_stay;
    logic         before_move;
    logic         equal_stay;
    logic         equal_next;
    logic         equal_after;
    logic         forward;
    logic         in_occupied;
    logic [1:0]   in_last;

    assign in_group    = in_time[15:4];
    assign before_stay = group_before(in_group, read_position[15:4]);
    assign before_move = group_before(in_group, group_next);
    assign equal_stay  = (in_group == read_position[15:4]);
    assign equal_next  = (in_group == group_next);
    assign equal_after = (in_group == group_after);

    // The upper bound counts from the bucket being read, so a cluster of
    // the next lap never lands in a bucket whose slots are still read. It
    // is taken one cycle early; the reference never moves back, so the
    // early test drops nothing that the later one would keep.
    assign reference          = ((read_valid & ~read_marker) | (remaining != 2'd0)) ? read_time : read_position;
    assign ahead_of_reference = in_time - reference;

    // The stored word drops its time field, which the read side takes
    // from the bucket address instead.
    logic unused_reference;

    assign unused_reference = ^{ahead_of_reference[7:0], in_word[31:18]};

    // Bucket state of the arriving cluster, with the write now in the
    // second stage forwarded. A bucket started in this cycle needs no
    // forwarding: the cluster is then late or beyond the lap.
    assign forward     = accept & (write_bucket == in_time[7:0]);
    assign in_occupied = forward | occupied[in_time[7:0]];
    assign in_last     = forward ? write_slot : last_slot[in_time[7:0]];

    // ------------------------------------------------------------------
    // Write side, second stage: accept, count and write
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid    <= 1'b0;
            write_bucket   <= '0;
            write_word     <= '0;
            write_before   <= 1'b0;
            write_low      <= 1'b0;
            write_high     <= 1'b0;
            write_beyond   <= 1'b0;
            write_occupied <= 1'b0;
            write_last     <= '0;
        end else begin
            write_valid    <= in_valid;
            write_bucket   <= in_time[7:0];
            write_word     <= in_word[17:0];
            write_before   <= move_group ? before_move : before_stay;
            write_low      <= move_group ? equal_next  : equal_stay;
            write_high     <= move_group ? equal_after : equal_next;
            write_beyond   <= (ahead_of_reference[15:8] != 8'd0);
            write_occupied <= in_occupied;
            write_last     <= in_last;
        end
    end

    assign is_late      = write_before | (write_low & (write_bucket[3:0] < read_position[3:0]));
    assign is_overrun   = ~is_late & write_beyond;
    assign is_full      = ~is_late & ~is_overrun & write_occupied & (write_last == 2'd3);
    assign accept       = write_valid & ~is_late & ~is_overrun & ~is_full;
    assign write_slot   = write_occupied ? write_last + 2'd1 : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_late    <= 1'b0;
            drop_overrun <= 1'b0;
            drop_full    <= 1'b0;
        end else begin
            drop_late    <= write_valid & is_late;
            drop_overrun <= write_valid & is_overrun;
            drop_full    <= write_valid & is_full;
        end
    end

    // ------------------------------------------------------------------
    // Search window: the read position's group of 16 buckets and the next
    // ------------------------------------------------------------------

    logic [3:0]   group;
    logic [3:0]   offset;
    logic [15:0]  window_low;
    logic [15:0]  window_high;
    logic [15:0]  occupied_after;
    logic [31:0]  window_occupied;
    logic [63:0]  window_last;
    logic [15:0]  write_onehot;
    logic         hit_low;
    logic         hit_high;
    logic [31:0]  write_hit;
    logic [31:0]  from_mask;
    logic [31:0]  to_mask;
    logic [5:0]   window_end;
    logic         epoch_edge;
    logic [31:0]  candidate;

    assign group  = read_position[7:4];
    assign offset = read_position[3:0];

    always_comb begin
        occupied_after = '0;
        window_last    = '0;
        for (int g = 0; g < 16; g++) begin
            if (group == g[3:0]) begin
                for (int i = 0; i < 16; i++) begin
                    window_last[2*i +: 2] = last_slot[16*g + i];
                end
            end
            if (group_next[3:0] == g[3:0]) begin
                for (int i = 0; i < 16; i++) begin
                    window_last[32 + 2*i +: 2] = last_slot[16*g + i];
                end
            end
            if (group_after[3:0] == g[3:0]) begin
                occupied_after = occupied[16*g +: 16];
            end
        end
    end

    // window_low and window_high mirror the occupied bits of the read
    // position's group and the next one, so the search starts from flops.
    assign window_occupied = {window_high, window_low};

    // Position of the cluster now being written
    always_comb begin
        write_onehot = '0;
        write_onehot[write_bucket[3:0]] = 1'b1;
    end

    assign hit_low   = write_valid & write_low;
    assign hit_high  = write_valid & write_high;
    assign write_hit = {hit_high ? write_onehot : 16'd0, hit_low ? write_onehot : 16'd0};

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            from_mask[i] = (i >= 16) | (i[3:0] >= offset);
        end
    end

    assign candidate = window_occupied & from_mask & to_mask;

    // ------------------------------------------------------------------
    // First stop in the window
    // ------------------------------------------------------------------

    // A write into the part of the window that the search can pass holds
    // the read position for that cycle, unless it lies in the upper half
    // and the lower half has an occupied bucket, which stops the search
    // first. So the search never passes a bucket in the edge that fills
    // it, and the bucket is in the window registers in the next cycle.
    logic [31:0]  first_occupied;
    logic [31:0]  hit_place;
    logic         hit_low_any;
    logic         hit_high_any;
    logic         hold_search;
    logic         found;
    logic         found_low;
    logic         found_high;
    logic         only_last_low;
    logic [4:0]   first_index;
    logic [4:0]   after_index;
    logic [1:0]   first_last;

    // Priority tree in five levels: each node keeps the first occupied
    // position of its two halves and that bucket's last slot.
    always_comb begin
        logic        present [6][32];
        logic [4:0]  index   [6][32];
        logic [1:0]  last    [6][32];
        for (int i = 0; i < 32; i++) begin
            present[0][i] = candidate[i];
            index[0][i]   = '0;
            last[0][i]    = window_last[2*i +: 2];
        end
        for (int l = 1; l < 6; l++) begin
            for (int i = 0; i < (32 >> l); i++) begin
                present[l][i] = present[l-1][2*i] | present[l-1][2*i+1];
                if (present[l-1][2*i]) begin
                    index[l][i] = index[l-1][2*i];
                    last[l][i]  = last[l-1][2*i];
                end else begin
                    index[l][i] = index[l-1][2*i+1] | 5'(1 << (l - 1));
                    last[l][i]  = last[l-1][2*i+1];
                end
            end
        end
        first_index = index[5][0];
        first_last  = last[5][0];
    end

    assign after_index = first_index + 5'd1;

    always_comb begin
        first_occupied = '0;
        first_occupied[first_index] = found;
    end

    assign hit_place     = {write_onehot, write_onehot} & from_mask & to_mask;
    assign hit_low_any   = |(hit_place[15:0] & write_hit[15:0]);
    assign hit_high_any  = |(hit_place[31:16] & write_hit[31:16]);
    assign found_low     = |candidate[15:0];
    assign found_high    = |candidate[31:16];
    assign found         = found_low | found_high;
    assign only_last_low = candidate[15] & (candidate[14:0] == 15'd0);
    assign hold_search   = hit_low_any | (hit_high_any & ~found_low);


    // ------------------------------------------------------------------
    // Issue: next slot, new bucket or epoch marker
    // ------------------------------------------------------------------

    logic         issue_free;
    logic         issue_bucket;
    logic         continue_drain;
    logic         start;
    logic         issue_marker;
    logic         issue;
    logic [5:0]   advance;
    logic [11:0]  group_base;
    logic [15:0]  position_next;
    logic [7:0]   start_bucket;

    assign issue_free     = (credits != 4'd0) & ~hold;
    assign issue_bucket   = issue_free & (remaining == 2'd0) & ~marker_pending;
    assign continue_drain = issue_free & (remaining != 2'd0);
    assign start          = issue_bucket & found & ~hold_search;
    assign issue_marker   = issue_free & (remaining == 2'd0) & marker_pending;
    assign issue          = continue_drain | start | issue_marker;

    // Offset of the next read position from the group base. A found
    // bucket that cannot start yet becomes the read position.
    always_comb begin
        if (marker_pending | hold_search) begin
            advance = {2'b00, offset};
        end else if (start) begin
            advance = {1'b0, after_index};
        end else if (found) begin
            advance = {1'b0, first_index};
        end else begin
            advance = window_end;
        end
    end

    // Moving to the next group is known from the half-window ORs, ahead of
    // the encoded position: with a stop in the low half, only a start at
    // its last position moves on.
    assign move_group = ~marker_pending & ~hold_search & (found_low ? (issue_bucket & only_last_low) : (found_high | window_end[4]));

    // The next two group numbers are kept in registers, so the search
    // result only selects among them and no adder follows the search.
    logic [11:0]  group_next_next;
    logic [11:0]  group_after_next;

    assign group_base       = move_group ? group_next  : read_position[15:4];
    assign group_next_next  = move_group ? group_after : group_next;
    assign group_after_next = move_group ? group_after + 12'd1 : group_after;

    assign position_next = {group_base, advance[3:0]};
    assign start_bucket  = {first_index[4] ? group_next[3:0] : group, first_index[3:0]};

    // ------------------------------------------------------------------
    // Window end for the next cycle
    // ------------------------------------------------------------------

    // The search ends at the limit and before position 31, so the read
    // position moves at most one group per cycle. The n sorter also stops
    // at each epoch boundary to insert its marker. Both outcomes, staying
    // in the group or moving one group on, are prepared from registers.
    function automatic logic [5:0] end_of(input logic [15:0] room, input logic far_behind, input logic edge_group);
        logic [5:0] limit_end;
        if (far_behind) begin
            limit_end = 6'd31;
        end else if (room[15]) begin
            limit_end = 6'd0;
        end else if ((room[14:5] != 10'd0) | (room[4:0] == 5'd31)) begin
            limit_end = 6'd31;
        end else begin
            limit_end = {1'b0, room[4:0]};
        end
        if (edge_group & (limit_end > 6'd16)) begin
            limit_end = 6'd16;
        end
        return limit_end;
    endfunction

    logic [15:0]  room_base;
    logic [15:0]  room_stay;
    logic [15:0]  room_move;
    logic [15:0]  room_after;
    logic         far_next;
    logic         edge_stay;
    logic         edge_move;
    logic [5:0]   end_stay;
    logic [5:0]   end_move;
    logic [31:0]  mask_stay;
    logic [31:0]  mask_move;

    // The room of the next cycle, for either group the read position can
    // hold, is prepared from registers, so no adder follows the search.
    assign room_base  = local_time - 16'(DELAY) + 16'd1;
    assign room_stay  = room_base - {read_position[15:4], 4'd0};
    assign room_move  = room_base - {group_next, 4'd0};
    assign room_after = room_base - {group_after, 4'd0};
    assign edge_stay  = MARKERS & (read_position[13:4] == 10'h3FF);
    assign edge_move  = MARKERS & (group_next[9:0] == 10'h3FF);
    assign end_stay   = end_of(room_now, far, edge_stay);
    assign end_move   = end_of(room_one, far, edge_move);

    // A read position more than a quarter of the time range behind the
    // limit keeps the full window even after the difference wraps.
    assign far_next = (~room_now[15] & room_now[14]) | (far & room_now[15]);

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            mask_stay[i] = (6'(i) < end_stay);
            mask_move[i] = (6'(i) < end_move);
        end
    end

    // ------------------------------------------------------------------
    // Read position, drain and credits
    // ------------------------------------------------------------------

    logic         marker_reached;
    logic [3:0]   credits_kept;
    logic [3:0]   credits_spent;

    // Both credit counts are formed ahead of the late issue decision
    assign credits_kept  = credits + {2'd0, credit_return};
    assign credits_spent = credits_kept - 4'd1;

    assign marker_reached = epoch_edge & ~marker_pending & (advance == 6'd16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_position  <= '0;
            group_next     <= 12'd1;
            group_after    <= 12'd2;
            window_end     <= '0;
            to_mask        <= '0;
            epoch_edge     <= 1'b0;
            far            <= 1'b0;
            room_now       <= 16'd1;
            room_one       <= 16'hFFF1;
            marker_pending <= 1'b0;
            credits        <= 4'(CREDITS);
        end else begin
            read_position  <= position_next;
            group_next     <= group_next_next;
            group_after    <= group_after_next;
            window_end     <= move_group ? end_move  : end_stay;
            to_mask        <= move_group ? mask_move : mask_stay;
            epoch_edge     <= move_group ? edge_move : edge_stay;
            far            <= far_next;
            room_now       <= move_group ? room_move  : room_stay;
            room_one       <= move_group ? room_after : room_move;
            marker_pending <= (marker_pending & ~issue_marker) | marker_reached;
            credits        <= issue ? credits_spent : credits_kept;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_marker  <= 1'b0;
            read_started <= 1'b0;
            read_address <= '0;
            read_time    <= '0;
            remaining    <= '0;
        end else begin
            read_valid   <= issue;
            read_marker  <= issue_marker;
            read_started <= start;
            if (continue_drain) begin
                read_address[1:0] <= read_address[1:0] + 2'd1;
                remaining         <= remaining - 2'd1;
            end else if (start) begin
                read_address <= {start_bucket, 2'd0};
                read_time    <= {first_index[4] ? group_next : read_position[15:4], first_index[3:0]};
                remaining    <= first_last;
            end else if (issue_marker) begin
                read_time    <= read_position;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bucket state
    // ------------------------------------------------------------------

    // A started bucket leaves the occupancy vector one cycle later, from
    // the read address. Until then any cluster for it is late or beyond
    // the lap, so the stale bit is never used.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= '0;
            for (int b = 0; b < 256; b++) begin
                last_slot[b] <= '0;
            end
        end else begin
            for (int b = 0; b < 256; b++) begin
                if (accept & (write_bucket == 8'(b))) begin
                    occupied[b]  <= 1'b1;
                    last_slot[b] <= write_slot;
                end else if (read_started & (read_address[9:2] == 8'(b))) begin
                    occupied[b]  <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Registered copy of the search window
    // ------------------------------------------------------------------

    logic [15:0]  set_low;
    logic [15:0]  set_high;
    logic [15:0]  set_after;
    logic [15:0]  low_kept;
    logic [15:0]  high_kept;
    logic [15:0]  after_kept;

    assign set_low    = (accept & (write_bucket[7:4] == group))            ? write_onehot : 16'd0;
    assign set_high   = (accept & (write_bucket[7:4] == group_next[3:0]))  ? write_onehot : 16'd0;
    assign set_after  = (accept & (write_bucket[7:4] == group_after[3:0])) ? write_onehot : 16'd0;
    assign low_kept   = (window_low  & ~(start ? first_occupied[15:0]  : 16'd0)) | set_low;
    assign high_kept  = (window_high & ~(start ? first_occupied[31:16] : 16'd0)) | set_high;
    assign after_kept = occupied_after | set_after;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_low  <= '0;
            window_high <= '0;
        end else begin
            window_low  <= move_group ? high_kept  : low_kept;
            window_high <= move_group ? after_kept : high_kept;
        end
    end

    // ------------------------------------------------------------------
    // SRAM and read pipeline
    // ------------------------------------------------------------------

    logic [31:0]  read_data;

    shp_sram_2p u_ram (
        .clk_a      (clk),
        .write_en   (accept),
        .write_addr ({write_bucket, write_slot}),
        .write_data ({14'd0, write_word}),
        .clk_b      (clk),
        .read_en    (read_valid & ~read_marker),
        .read_addr  (read_address),
        .read_data  (read_data)
    );

    // Read data goes straight into out_word; the macro holds its output
    // between reads, so the register captures every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_word <= '0;
        end else begin
            out_word <= read_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= 1'b0;
            stage_marker <= 1'b0;
            stage_time   <= '0;
            out_valid    <= 1'b0;
            out_marker   <= 1'b0;
            out_time     <= '0;
        end else begin
            stage_valid  <= read_valid;
            stage_marker <= read_marker;
            stage_time   <= read_time;
            out_valid    <= stage_valid;
            out_marker   <= stage_marker;
            out_time     <= stage_time;
        end
    end

    // ------------------------------------------------------------------
    // Lower bound of every item after the one now at the output
    // ------------------------------------------------------------------

    // The three sources of the next value and its choice leave too, so
    // the pairer's readiness flags compare each source before choosing.
    assign bound_stage    = stage_time;
    assign bound_read     = read_time;
    assign bound_position = read_position;
    assign bound_pick     = {stage_valid, read_valid | (remaining != 2'd0)};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_bound <= '0;
        end else if (bound_pick[1]) begin
            out_bound <= bound_stage;
        end else if (bound_pick[0]) begin
            out_bound <= bound_read;
        end else begin
            out_bound <= bound_position;
        end
    end

endmodule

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
    // limit (local time less DELAY) may be started.
    logic [15:0]  read_position;
    logic [11:0]  group_next;
    logic [11:0]  group_after;
    logic         far;
    logic [15:0]  limit;
    logic         marker_pending;
    logic [3:0]   credits;

    // Read request presented to the SRAM and the slots still to read
    logic         read_valid;
    logic         read_marker;
    logic [9:0]   read_address;
    logic [15:0]  read_time;
    logic [1:0]   remaining;

    // Read pipeline
    logic         stage_valid;
    logic         stage_marker;
    logic [15:0]  stage_time;

    // ------------------------------------------------------------------
    // Time order on the 16-bit extended time
    // ------------------------------------------------------------------

    function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
        return 1'((first - second) >> 15);
    endfunction

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    logic [7:0]   write_bucket;
    logic [15:0]  reference;
    logic [15:0]  ahead_of_reference;
    logic         is_late;
    logic         is_overrun;
    logic         is_full;
    logic         bucket_occupied;
    logic [1:0]   bucket_last;
    logic [1:0]   write_slot;
    logic         accept;

    assign write_bucket       = in_time[7:0];
    assign bucket_occupied    = occupied[write_bucket];
    assign bucket_last        = last_slot[write_bucket];

    // The upper bound counts from the bucket being read, so a cluster of
    // the next lap never lands in a bucket whose slots are still read.
    assign reference          = ((read_valid & ~read_marker) | (remaining != 2'd0)) ? read_time : read_position;
    assign ahead_of_reference = in_time - reference;

    logic unused_reference;

    assign unused_reference = ^ahead_of_reference[7:0];

    assign is_late    = earlier(in_time, read_position);
    assign is_overrun = ~is_late & (ahead_of_reference[15:8] != 8'd0);
    assign is_full    = ~is_late & ~is_overrun & bucket_occupied & (bucket_last == 2'd3);
    assign accept     = in_valid & ~is_late & ~is_overrun & ~is_full;
    assign write_slot = bucket_occupied ? bucket_last + 2'd1 : 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_late    <= 1'b0;
            drop_overrun <= 1'b0;
            drop_full    <= 1'b0;
        end else begin
            drop_late    <= in_valid & is_late;
            drop_overrun <= in_valid & is_overrun;
            drop_full    <= in_valid & is_full;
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

    // The cluster now being written stops the search at its bucket, so
    // the read position never passes a bucket in the edge that fills it.
    always_comb begin
        write_onehot = '0;
        write_onehot[write_bucket[3:0]] = 1'b1;
    end

    // The group compare is the late input, so the write's bucket joins
    // the search after the window's own priority is resolved.
    assign hit_low   = in_valid & (in_time[15:4] == read_position[15:4]);
    assign hit_high  = in_valid & (in_time[15:4] == group_next);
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

    logic [31:0]  below;
    logic [31:0]  first;
    logic [31:0]  hit_place;
    logic [31:0]  hit_after_low;
    logic [31:0]  hit_after_high;
    logic [31:0]  hit_before;
    logic [31:0]  hit_first;
    logic         found;
    logic         found_low;
    logic         blocked;
    logic [4:0]   first_index;
    logic [4:0]   after_index;
    logic [1:0]   first_last;

    // Prefix OR in five levels
    always_comb begin
        logic [31:0] level;
        level = {candidate[30:0], 1'b0};
        for (int s = 1; s < 32; s = s * 2) begin
            level = level | (level << s);
        end
        below = level;
    end

    // Positions after the write's bucket, in either half, from registers
    assign hit_place = {write_onehot, write_onehot} & from_mask & to_mask;

    always_comb begin
        hit_after_low  = '0;
        hit_after_high = '0;
        for (int i = 1; i < 32; i++) begin
            hit_after_low[i]  = hit_after_low[i-1] | ((i <= 16) & hit_place[i-1]);
            hit_after_high[i] = hit_after_high[i-1] | ((i > 16) & hit_place[i-1]);
        end
    end

    assign hit_before = (hit_low ? hit_after_low : 32'd0) | (hit_high ? hit_after_high : 32'd0);
    assign hit_first  = hit_place & write_hit & ~below;
    assign first      = (candidate & ~below & ~hit_before) | hit_first;
    assign blocked    = |hit_first;
    assign found      = (|candidate) | (|(hit_place & write_hit));
    assign found_low  = (|candidate[15:0]) | (hit_low & (|hit_place[15:0]));

    always_comb begin
        first_index = '0;
        after_index = '0;
        first_last  = '0;
        for (int i = 0; i < 32; i++) begin
            if (first[i]) begin
                first_index = first_index | 5'(i);
                after_index = after_index | 5'(i + 1);
                first_last  = first_last | window_last[2*i +: 2];
            end
        end
    end

    // ------------------------------------------------------------------
    // Issue: next slot, new bucket or epoch marker
    // ------------------------------------------------------------------

    logic         issue_free;
    logic         continue_drain;
    logic         start;
    logic         issue_marker;
    logic         issue;
    logic [5:0]   advance;
    logic         move_group;
    logic [11:0]  group_base;
    logic [15:0]  position_next;
    logic [7:0]   start_bucket;

    assign issue_free     = (credits != 4'd0) & ~hold;
    assign continue_drain = issue_free & (remaining != 2'd0);
    assign start          = issue_free & (remaining == 2'd0) & ~marker_pending & found & ~blocked;
    assign issue_marker   = issue_free & (remaining == 2'd0) & marker_pending;
    assign issue          = continue_drain | start | issue_marker;

    // Offset of the next read position from the group base. A found
    // bucket that cannot start yet becomes the read position.
    always_comb begin
        if (marker_pending) begin
            advance = {2'b00, offset};
        end else if (found & start) begin
            advance = {1'b0, after_index};
        end else if (found) begin
            advance = {1'b0, first_index};
        end else begin
            advance = window_end;
        end
    end

    // Moving to the next group is known from the half-window ORs, ahead of
    // the encoded position.
    assign move_group = ~marker_pending & (found ? (~found_low | (start & first[15])) : window_end[4]);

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

    logic [15:0]  room_now;
    logic [15:0]  room_one;
    logic         far_next;
    logic         edge_stay;
    logic         edge_move;
    logic [5:0]   end_stay;
    logic [5:0]   end_move;
    logic [31:0]  mask_stay;
    logic [31:0]  mask_move;

    assign room_now  = limit + 16'd1 - {read_position[15:4], 4'd0};
    assign room_one  = room_now - 16'd16;
    assign edge_stay = MARKERS & (read_position[13:4] == 10'h3FF);
    assign edge_move = MARKERS & (group_next[9:0] == 10'h3FF);
    assign end_stay  = end_of(room_now, far, edge_stay);
    assign end_move  = end_of(room_one, far, edge_move);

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
            limit          <= '0;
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
            limit          <= local_time - 16'(DELAY);
            marker_pending <= (marker_pending & ~issue_marker) | marker_reached;
            credits        <= credits - {3'd0, issue} + {2'd0, credit_return};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            read_marker  <= 1'b0;
            read_address <= '0;
            read_time    <= '0;
            remaining    <= '0;
        end else begin
            read_valid  <= issue;
            read_marker <= issue_marker;
            if (continue_drain) begin
                read_address[1:0] <= read_address[1:0] + 2'd1;
                remaining         <= remaining - 2'd1;
            end else if (start) begin
                read_address <= {start_bucket, 2'd0};
                read_time    <= {read_position[15:4] + {11'd0, first_index[4]}, first_index[3:0]};
                remaining    <= first_last;
            end else if (issue_marker) begin
                read_time    <= read_position;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bucket state
    // ------------------------------------------------------------------

    logic         clear_low  [16];
    logic         clear_high [16];

    always_comb begin
        for (int g = 0; g < 16; g++) begin
            clear_low[g]  = start & (group == g[3:0]);
            clear_high[g] = start & (group_next[3:0] == g[3:0]);
        end
    end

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
                end else if ((clear_low[b/16] & first[b%16]) | (clear_high[b/16] & first[16 + b%16])) begin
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
    assign low_kept   = (window_low  & ~(start ? first[15:0]  : 16'd0)) | set_low;
    assign high_kept  = (window_high & ~(start ? first[31:16] : 16'd0)) | set_high;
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
        .write_data (in_word),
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_bound <= '0;
        end else if (stage_valid) begin
            out_bound <= stage_time;
        end else if (read_valid | (remaining != 2'd0)) begin
            out_bound <= read_time;
        end else begin
            out_bound <= read_position;
        end
    end

endmodule

// ----------------------------------------------------------------------
// shp_merge.sv   Four-way time merge of pair records
// ----------------------------------------------------------------------

module shp_merge (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       front_valid,
    input  logic [3:0][55:0] front_record,
    input  logic [3:0]       active,
    input  logic [3:0]       numbered,
    input  logic [3:0][6:0]  epoch,
    input  logic             outbuf_ready,
    output logic [3:0]       pop,
    output logic [3:0]       epoch_marker_taken,
    output logic             issue_valid,
    output logic [63:0]      issue_record,
    output logic             stall
);

    logic [3:0]             present;
    logic [3:0]             is_marker;
    logic [3:0]             is_epoch_marker;
    logic [3:0]             pair_at_front;
    logic [3:0][13:0]       record_time;
    logic [3:0][13:0]       front_time;
    logic [3:0][13:0]       bound;
    logic [3:0][20:0]       key;
    logic [3:0][3:0]        precedes;
    logic [3:0]             winner;
    logic [3:0]             issue;
    logic [3:0][63:0]       candidate;
    logic [63:0]            selected;

    // Front key per sensor
    // An epoch marker stands for (epoch + 1, 0). The key (epoch, 0x3FFF) orders
    // the same against every other sensor except at time 0x3FFF, where it only
    // holds a pair back for the one cycle that the marker takes to be consumed.
    // The key ignores active, which is applied only after the compare to
    // keep the reset request off the compare path.
    for (genvar s = 0; s < 4; s++) begin : g_front
        assign present[s]         = front_valid[s] && numbered[s];
        assign is_marker[s]       = front_record[s][55];
        assign is_epoch_marker[s] = front_record[s][55] && front_record[s][40];
        assign pair_at_front[s]   = present[s] && active[s] && !is_marker[s];
        assign record_time[s]     = front_record[s][54:41];
        assign front_time[s]      = !present[s]         ? bound[s] :
                                    is_epoch_marker[s]  ? 14'h3FFF :
                                                          record_time[s];
        assign key[s]             = {epoch[s], front_time[s]};
    end

    // Pairwise order
    // Keys are compared by the sign of a 21-bit difference, so the 7-bit epoch
    // wraps. Equal keys go to the lower sensor number.
    for (genvar a = 0; a < 4; a++) begin : g_row
        assign precedes[a][a] = 1'b1;
        for (genvar b = a + 1; b < 4; b++) begin : g_column
            assign precedes[a][b] = $signed(key[b] - key[a]) >= 0;
            assign precedes[b][a] = !precedes[a][b];
        end
    end

    // Winner and issue
    for (genvar s = 0; s < 4; s++) begin : g_issue
        assign winner[s]             = active[s] && ((precedes[s] | ~active) == 4'hF);
        assign issue[s]              = winner[s] && pair_at_front[s] && outbuf_ready;
        assign pop[s]                = issue[s] || (present[s] && active[s] && is_marker[s]);
        assign epoch_marker_taken[s] = present[s] && active[s] && is_epoch_marker[s];
    end

    // Bound per sensor
    // The bound is read only while the sensor has no record at the front, and
    // a record leaves the front only by a pop or with the sensor leaving the
    // merge. Every present record is therefore loaded, popped or not, which
    // gives the bound of its pop without the compare in front of the register.
    for (genvar s = 0; s < 4; s++) begin : g_bound
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                bound[s] <= 14'd0;
            end else if (!active[s]) begin
                bound[s] <= 14'd0;
            end else if (present[s]) begin
                bound[s] <= is_epoch_marker[s] ? 14'd0 : record_time[s];
            end
        end
    end

    // Output record
    for (genvar s = 0; s < 4; s++) begin : g_select
        localparam logic [1:0] SENSOR = s;

        assign candidate[s] = {64{winner[s]}} & {SENSOR, epoch[s], front_record[s][54:0]};
    end

    assign selected = candidate[0] | candidate[1] | candidate[2] | candidate[3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid  <= 1'b0;
            issue_record <= '0;
            stall        <= 1'b0;
        end else begin
            issue_valid  <= issue != 4'd0;
            issue_record <= selected;
            stall        <= ((winner & pair_at_front) != 4'd0) && !outbuf_ready;
        end
    end

endmodule

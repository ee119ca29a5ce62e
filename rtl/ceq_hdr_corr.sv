// Header correlator. Samples 82 to 336 of each head, counted from sync_sof, are stored in the header
// sample RAM. When the window is complete and a response RAM is free, 43 rounds of 255 reads correlate it
// with the PN255 in 6 complex accumulators, and each round shifts its 6 taps out into the response RAM.
// The shift brings zeros in behind the taps, so the accumulators start every round cleared. Window samples
// are not stored while a correlation runs, so a head whose window overlaps one is dropped.

module ceq_hdr_corr (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        sample_valid,
    input  logic        sample_sof,
    input  logic [9:0]  sample_i,
    input  logic [9:0]  sample_q,

    input  logic        ram_free,
    input  logic [1:0]  ram_select,

    output logic        tap_write,
    output logic [1:0]  tap_ram,
    output logic [7:0]  tap_address,
    output logic [31:0] tap_value,

    output logic        head_start,
    output logic        head_done,
    output logic        head_break,
    output logic        body_boundary,
    output logic        sof_early,
    output logic        sof_missing,
    output logic        head_dropped
);

    localparam logic [8:0] HEAD_LENGTH = 9'd420;
    localparam logic [8:0] WINDOW_FIRST = 9'd82;
    localparam logic [8:0] WINDOW_LAST = 9'd336;
    localparam logic [8:0] ROUND_STEPS = 9'd261;
    localparam logic [5:0] LAST_ROUND = 6'd42;
    localparam logic [5:0] CLEAR_ROUND = 6'd63;

    // Sequence bits s[0], s[254] to s[248]. Round r reads from address 6r, so accumulator j (tap 6r+j)
    // takes chip bit j, and bits 6 and 7 only feed the recurrence.
    localparam logic [7:0] CHIPS_START = 8'b0011_1010;

    // Sample counting
    logic [8:0] sample_count;
    logic [8:0] sample_index;
    logic       sample_taken;
    logic       head_open;
    logic       window_sample;
    logic       window_end;
    logic       window_intact;
    logic       busy;
    logic       start_now;
    logic       cut_early;
    logic       ignored;
    logic       lost_head;
    logic [8:0] ignored_count;

    assign head_open = sample_count != HEAD_LENGTH;
    assign sample_taken = sample_valid & (sample_sof | head_open);
    assign sample_index = sample_sof ? 9'd0 : sample_count;
    assign window_sample = sample_taken & (sample_index >= WINDOW_FIRST) & (sample_index <= WINDOW_LAST);
    assign window_end = sample_taken & (sample_index == WINDOW_LAST);
    assign start_now = window_end & window_intact & ~busy & ram_free;
    assign cut_early = sample_valid & sample_sof & head_open;
    assign ignored = sample_valid & ~sample_sof & ~head_open;
    assign lost_head = ignored & (ignored_count == 9'd0);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sample_count <= HEAD_LENGTH;
            window_intact <= 1'b0;
        end else if (sample_taken) begin
            sample_count <= sample_index + 9'd1;
            if (sample_sof)
                window_intact <= 1'b1;
            else if (window_sample & busy)
                window_intact <= 1'b0;
        end
    end

    // Ignored samples are counted in heads of 420, so that each lost head marks one body boundary
    always_ff @(posedge clk) begin
        if (!reset_n)
            ignored_count <= 9'd0;
        else if (sample_valid & sample_sof)
            ignored_count <= 9'd0;
        else if (ignored)
            ignored_count <= (ignored_count == HEAD_LENGTH - 9'd1) ? 9'd0 : ignored_count + 9'd1;
    end

    // Head events and error pulses
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_start <= 1'b0;
            head_break <= 1'b0;
            body_boundary <= 1'b0;
            head_dropped <= 1'b0;
            sof_early <= 1'b0;
            sof_missing <= 1'b0;
        end else begin
            head_start <= start_now;
            head_dropped <= window_end & ~start_now;
            head_break <= (window_end & ~start_now) | (cut_early & (sample_count <= WINDOW_LAST)) | ignored;
            body_boundary <= (sample_valid & sample_sof) | lost_head;
            sof_early <= cut_early;
            sof_missing <= ignored;
        end
    end

    // Header sample RAM
    logic        issuing;
    logic [8:0]  step;
    logic [5:0]  round;
    logic [7:0]  read_address;
    logic        read_now;
    logic        ram_select_header;
    logic [7:0]  header_address;
    logic [31:0] header_read_data;

    assign read_now = issuing & (step < 9'd255);
    assign ram_select_header = read_now | (window_sample & ~busy);
    assign header_address = read_now ? read_address : 8'(sample_index - WINDOW_FIRST);

    ceq_sram_256x32 u_hdr_ram (
        .clk        (clk),
        .test_mode  (test_mode),
        .select     (ram_select_header),
        .write      (~read_now),
        .address    (header_address),
        .write_data ({12'b0, sample_i, sample_q}),
        .write_mask ({32{1'b1}}),
        .read_data  (header_read_data)
    );

    // Correlator clock gate
    logic gated_clk;

    ceq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Read sequencer
    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            issuing <= 1'b0;
        end else if (head_start) begin
            issuing <= 1'b1;
        end else if (issuing & (round == LAST_ROUND) & (step == 9'd254)) begin
            issuing <= 1'b0;
        end
    end

    // A head starts in the last six steps of an extra round before round 0, whose write-out clears the
    // accumulators and writes nothing. A round has six steps beyond its 255 reads, so the read address
    // runs on to the first tap of the next round.
    logic clearing;

    assign clearing = round == CLEAR_ROUND;

    always_ff @(posedge gated_clk) begin
        if (head_start) begin
            step <= 9'd255;
            round <= CLEAR_ROUND;
        end else if (step == ROUND_STEPS - 9'd1) begin
            step <= 9'd0;
            round <= round + 6'd1;
        end else begin
            step <= step + 9'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (head_start)
            read_address <= 8'd249;
        else
            read_address <= (read_address == 8'd254) ? 8'd0 : read_address + 8'd1;
    end

    // Read and accumulate stages
    logic        read_valid;
    logic        read_last;
    logic [19:0] window_value;
    logic        accumulate_valid;
    logic        accumulate_last;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            accumulate_valid <= 1'b0;
        end else begin
            read_valid <= read_now;
            accumulate_valid <= read_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        read_last <= step == 9'd254;
        window_value <= header_read_data[19:0];
        accumulate_last <= read_last;
    end

    // Without a valid sample the accumulators add zero, which saves them a hold path
    logic signed [9:0]  value_i;
    logic signed [9:0]  value_q;
    logic [7:0]         chips;
    logic [7:0]         chips_next;
    logic signed [17:0] acc_i [6];
    logic signed [17:0] acc_q [6];
    logic               writing_out;
    logic [2:0]         out_index;

    assign value_i = accumulate_valid ? window_value[19:10] : 10'sd0;
    assign value_q = accumulate_valid ? window_value[9:0] : 10'sd0;
    assign chips_next = {chips[6:0], chips[0] ^ chips[4] ^ chips[5] ^ chips[7]};

    // The sequence has period 255, so after a round's 255 steps the chips are back at CHIPS_START
    always_ff @(posedge gated_clk) begin
        if (head_start)
            chips <= CHIPS_START;
        else if (accumulate_valid)
            chips <= chips_next;
    end

    // Accumulators, with a chip of 1 subtracting as the inverted value plus one
    always_ff @(posedge gated_clk) begin
        for (int j = 0; j < 6; j++) begin
            if (writing_out & (j < 5)) begin
                acc_i[j] <= acc_i[(j + 1) % 6];
                acc_q[j] <= acc_q[(j + 1) % 6];
            end else if (writing_out) begin
                acc_i[j] <= 18'sd0;
                acc_q[j] <= 18'sd0;
            end else begin
                acc_i[j] <= acc_i[j] + (18'(value_i) ^ {18{chips[j]}}) + 18'(chips[j]);
                acc_q[j] <= acc_q[j] + (18'(value_q) ^ {18{chips[j]}}) + 18'(chips[j]);
            end
        end
    end

    // Tap write-out, straight from acc[0]
    logic final_shift;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            writing_out <= 1'b0;
        end else if (head_start | (accumulate_valid & accumulate_last)) begin
            writing_out <= 1'b1;
        end else if ((out_index == 3'd5) | final_shift) begin
            writing_out <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (head_start | (accumulate_valid & accumulate_last))
            out_index <= 3'd0;
        else if (writing_out)
            out_index <= out_index + 3'd1;
    end

    always_ff @(posedge gated_clk) begin
        if (head_start)
            tap_ram <= ram_select;
        if (head_start)
            tap_address <= 8'd0;
        else if (writing_out & ~clearing)
            tap_address <= tap_address + 8'd1;
    end

    // Round 42 holds taps 252 to 254 only, and tap 255 does not exist, so its fourth shift writes nothing
    // and ends the head
    assign final_shift = writing_out & (tap_address == 8'd255);
    assign tap_write = writing_out & ~clearing & ~final_shift;
    assign tap_value = {acc_i[0][17:2], acc_q[0][17:2]};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b0;
            head_done <= 1'b0;
        end else begin
            if (start_now)
                busy <= 1'b1;
            else if (final_shift)
                busy <= 1'b0;
            head_done <= final_shift;
        end
    end

endmodule

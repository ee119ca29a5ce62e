// Interpolator. The response RAMs are tracked as a queue of heads in correlation order, each marked as
// following its predecessor or not, with the body boundaries seen since it started. When the two oldest heads are consecutive and held, a settings copy is
// requested, and after the grant both are read together to send 255 mean and 255 half-difference words.
// One squarer serves the four powers of a tap pair, so a word leaves every four cycles.

module ceq_interp (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        tap_write,
    input  logic [1:0]  tap_ram,
    input  logic [7:0]  tap_address,
    input  logic [31:0] tap_value,
    input  logic        head_start,
    input  logic        head_done,
    input  logic        head_break,
    input  logic        body_boundary,

    output logic        ram_free,
    output logic [1:0]  ram_select,

    output logic        interp_request,
    input  logic        interp_grant,
    input  logic [31:0] threshold,

    output logic        tap_valid,
    input  logic        tap_ready,
    output logic [31:0] tap_data,
    output logic        tap_kind,
    output logic        tap_last,
    output logic        tap_block_done,
    output logic [1:0]  tap_block_behind
);

    // Head queue, slot 0 oldest
    logic [1:0] head_count;
    logic [1:0] slot_ram [3];
    logic [2:0] slot_linked;
    logic [1:0] slot_behind [3];
    logic [1:0] behind_now [3];
    logic       newest_writing;
    logic       chain_open;
    logic       active;

    logic [2:0] ram_used;
    logic       oldest_held;
    logic       pair_ready;
    logic       stale_oldest;
    logic       block_end;
    logic       pop;
    logic [1:0] count_after_pop;

    always_comb begin
        ram_used = 3'b000;
        for (int s = 0; s < 3; s++) begin
            if (s < int'(head_count))
                ram_used[slot_ram[s]] = 1'b1;
        end
    end

    assign ram_free = ~&ram_used;
    assign ram_select = ~ram_used[0] ? 2'd0 : (~ram_used[1] ? 2'd1 : 2'd2);

    assign oldest_held = (head_count >= 2'd2) | ((head_count == 2'd1) & ~newest_writing);
    assign pair_ready = (head_count == 2'd3) | ((head_count == 2'd2) & ~newest_writing);
    assign stale_oldest = ~active & oldest_held
                        & (((head_count >= 2'd2) & ~slot_linked[1]) | ((head_count == 2'd1) & ~chain_open));
    assign block_end = tap_valid & tap_ready & tap_kind & tap_last;
    assign pop = block_end | stale_oldest;
    assign count_after_pop = head_count - 2'(pop);

    // Bodies that entered the DFT engine after each head's own body, saturating at 3
    always_comb begin
        for (int s = 0; s < 3; s++)
            behind_now[s] = (body_boundary & (slot_behind[s] != 2'd3)) ? slot_behind[s] + 2'd1 : slot_behind[s];
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            head_count <= 2'd0;
            slot_linked <= 3'b000;
            slot_behind <= '{2'd0, 2'd0, 2'd0};
            newest_writing <= 1'b0;
            chain_open <= 1'b0;
        end else begin
            if (pop) begin
                slot_ram[0] <= slot_ram[1];
                slot_ram[1] <= slot_ram[2];
                slot_linked[1:0] <= slot_linked[2:1];
                slot_linked[2] <= 1'b0;
                slot_behind[0] <= behind_now[1];
                slot_behind[1] <= behind_now[2];
                slot_behind[2] <= 2'd0;
            end else begin
                slot_behind <= behind_now;
            end
            if (head_start) begin
                slot_ram[count_after_pop] <= ram_select;
                slot_behind[count_after_pop] <= 2'd0;
                slot_linked[count_after_pop] <= chain_open & (count_after_pop != 2'd0);
                newest_writing <= 1'b1;
            end else if (head_done) begin
                newest_writing <= 1'b0;
            end
            head_count <= count_after_pop + 2'(head_start);
            if (head_break)
                chain_open <= 1'b0;
            else if (head_start)
                chain_open <= 1'b1;
        end
    end

    // Settings copy handshake
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            interp_request <= 1'b0;
            active <= 1'b0;
        end else begin
            interp_request <= pair_ready & slot_linked[1] & ~active & ~interp_grant;
            if (interp_grant)
                active <= 1'b1;
            else if (block_end)
                active <= 1'b0;
        end
    end

    // Interpolator clock gate
    logic gated_clk;

    ceq_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // Word sequencer, four operations per word
    logic       issuing;
    logic [7:0] issue_tau;
    logic       issue_kind;
    logic [1:0] issue_phase;
    logic       advance;

    assign advance = ~tap_valid | tap_ready;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            issuing <= 1'b0;
        end else if (interp_grant) begin
            issuing <= 1'b1;
            issue_tau <= 8'd0;
            issue_kind <= 1'b0;
            issue_phase <= 2'd0;
        end else if (issuing & advance) begin
            issue_phase <= issue_phase + 2'd1;
            if (issue_phase == 2'd3) begin
                issue_tau <= (issue_tau == 8'd254) ? 8'd0 : issue_tau + 8'd1;
                if (issue_tau == 8'd254) begin
                    issue_kind <= 1'b1;
                    issuing <= ~issue_kind;
                end
            end
        end
    end

    // Response RAMs
    logic        read_now;
    logic [31:0] ram_read_data [3];

    assign read_now = issuing & advance & (issue_phase == 2'd0);

    for (genvar m = 0; m < 3; m++) begin : g_resp_ram
        logic write_here;
        logic read_here;

        assign write_here = tap_write & (tap_ram == 2'(m));
        assign read_here = read_now & ((slot_ram[0] == 2'(m)) | (slot_ram[1] == 2'(m)));

        ceq_sram_256x32 u_ram (
            .clk        (clk),
            .test_mode  (test_mode),
            .select     (write_here | read_here),
            .write      (write_here),
            .address    (write_here ? tap_address : issue_tau),
            .write_data (tap_value),
            .write_mask ({32{1'b1}}),
            .read_data  (ram_read_data[m])
        );
    end

    // Operation tags through the pipeline
    logic       read_valid;
    logic       square_valid;
    logic       power_valid;
    logic       compare_valid;
    logic       keep_valid;
    logic [1:0] read_phase;
    logic [1:0] square_phase;
    logic [1:0] power_phase;
    logic [1:0] compare_phase;
    logic [1:0] keep_phase;
    logic       read_kind;
    logic       square_kind;
    logic       power_kind;
    logic       compare_kind;
    logic       keep_kind;
    logic       read_last;
    logic       square_last;
    logic       power_last;
    logic       compare_last;
    logic       keep_last;

    always_ff @(posedge gated_clk) begin
        if (!reset_n) begin
            read_valid <= 1'b0;
            square_valid <= 1'b0;
            power_valid <= 1'b0;
            compare_valid <= 1'b0;
            keep_valid <= 1'b0;
        end else if (advance) begin
            read_valid <= issuing;
            square_valid <= read_valid;
            power_valid <= square_valid;
            compare_valid <= power_valid;
            keep_valid <= compare_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (advance) begin
            read_phase <= issue_phase;
            read_kind <= issue_kind;
            read_last <= issue_tau == 8'd254;
            square_phase <= read_phase;
            square_kind <= read_kind;
            square_last <= read_last;
            power_phase <= square_phase;
            power_kind <= square_kind;
            power_last <= square_last;
            compare_phase <= power_phase;
            compare_kind <= power_kind;
            compare_last <= power_last;
            keep_phase <= compare_phase;
            keep_kind <= compare_kind;
            keep_last <= compare_last;
        end
    end

    // Tap pair registers
    logic [31:0] tap_a;
    logic [31:0] tap_b;
    logic [31:0] held_a;
    logic [31:0] held_b;
    logic        read_step;

    assign read_step = advance & read_valid & (read_phase == 2'd0);

    always_ff @(posedge gated_clk) begin
        if (read_step) begin
            tap_a <= ram_read_data[slot_ram[0]];
            tap_b <= ram_read_data[slot_ram[1]];
        end
        if (advance & square_valid & (square_phase == 2'd3)) begin
            held_a <= tap_a;
            held_b <= tap_b;
        end
    end

    // Squares of I and Q of both taps in turn
    logic signed [15:0] operand;
    logic [31:0]        square;

    assign operand = square_phase[1] ? (square_phase[0] ? tap_b[15:0] : tap_b[31:16])
                                     : (square_phase[0] ? tap_a[15:0] : tap_a[31:16]);

    always_ff @(posedge gated_clk) begin
        if (advance & square_valid)
            square <= 32'(operand * operand);
    end

    // Tap powers and threshold
    logic [31:0] power_a;
    logic [31:0] power_b;
    logic        keep_a;
    logic        keep_b;

    always_ff @(posedge gated_clk) begin
        if (advance & power_valid) begin
            case (power_phase)
                2'd0: power_a <= square;
                2'd1: power_a <= power_a + square;
                2'd2: power_b <= square;
                default: power_b <= power_b + square;
            endcase
        end
        if (advance & compare_valid & (compare_phase == 2'd1))
            keep_a <= power_a >= threshold;
        if (advance & compare_valid & (compare_phase == 2'd3))
            keep_b <= power_b >= threshold;
    end

    // Mean and half difference
    logic signed [15:0] kept_a_i;
    logic signed [15:0] kept_a_q;
    logic signed [15:0] kept_b_i;
    logic signed [15:0] kept_b_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic               word_out;

    assign kept_a_i = keep_a ? held_a[31:16] : 16'sd0;
    assign kept_a_q = keep_a ? held_a[15:0] : 16'sd0;
    assign kept_b_i = keep_b ? held_b[31:16] : 16'sd0;
    assign kept_b_q = keep_b ? held_b[15:0] : 16'sd0;
    assign sum_i = keep_kind ? 17'(kept_b_i) - 17'(kept_a_i) : 17'(kept_b_i) + 17'(kept_a_i);
    assign sum_q = keep_kind ? 17'(kept_b_q) - 17'(kept_a_q) : 17'(kept_b_q) + 17'(kept_a_q);
    assign word_out = advance & keep_valid & (keep_phase == 2'd3);

    always_ff @(posedge gated_clk) begin
        if (word_out) begin
            tap_data <= {sum_i[16:1], sum_q[16:1]};
            tap_kind <= keep_kind;
            tap_last <= keep_last;
        end
    end

    // Output valid and block end
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tap_valid <= 1'b0;
            tap_block_done <= 1'b0;
            tap_block_behind <= 2'd0;
        end else begin
            if (word_out)
                tap_valid <= 1'b1;
            else if (tap_ready)
                tap_valid <= 1'b0;
            tap_block_done <= block_end;
            if (block_end)
                tap_block_behind <= behind_now[1];
        end
    end

endmodule

// Frame controller. It checks every block from the DFT engine, routes bodies into the receive
// buffers and responses into the band builder, and runs the four passes once the band is written.
// A mean response answers the oldest tap block sent before its first word, and pairs with that tap
// block's own body, found by counting the bodies that entered the engine after it. The controller
// also holds the two settings copies, taken when the interpolator starts a body and freed when that
// body's last symbol leaves or its response is discarded.

module ceq_frame_ctrl #(
    parameter int N_LANES = 2
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic        dft_word_valid,
    input  logic [47:0] dft_word_data,
    input  logic [1:0]  dft_word_kind,
    input  logic        dft_word_last,
    output logic        dft_ready,

    input  logic        interp_request,
    output logic        interp_grant,
    output logic [31:0] threshold,
    input  logic        tap_block_done,
    input  logic [1:0]  tap_block_behind,

    input  logic [2:0]  active_modulation,
    input  logic [31:0] active_threshold,
    input  logic [31:0] active_noise_var,
    input  logic [5:0]  active_weight_shift,
    input  logic [14:0] active_level,

    output logic        body_valid,
    output logic        body_buffer,
    output logic [11:0] body_carrier,
    output logic [47:0] body_data,

    output logic        response_valid,
    output logic        response_kind,
    output logic [11:0] response_carrier,
    output logic [47:0] response_data,
    output logic [31:0] band_noise_var,
    output logic [5:0]  band_weight_shift,
    output logic [14:0] band_level,
    input  logic        band_busy,

    output logic [1:0]  pass_start,
    output logic [1:0]  pass_number,
    output logic        pass_buffer,
    output logic [2:0]  pass_modulation,
    output logic [14:0] pass_level,
    input  logic [1:0]  lane_issuing,
    input  logic [1:0]  lane_busy,

    input  logic        symbol_last_accepted,

    output logic        dft_short,
    output logic        dft_long,
    output logic        dft_kind,
    output logic        body_dropped,
    output logic        response_dropped
);

    localparam logic [11:0] LAST_WORD = 12'd3779;

    typedef enum logic [1:0] {
        BUFFER_FREE,
        BUFFER_FILLING,
        BUFFER_WAITING,
        BUFFER_PAIRED
    } buffer_state_t;

    typedef enum logic [1:0] {
        ACTION_BODY,
        ACTION_MEAN,
        ACTION_HALF,
        ACTION_DROP
    } action_t;

    typedef enum logic [2:0] {
        SEQUENCE_IDLE,
        SEQUENCE_SETTLE,
        SEQUENCE_LANE_0,
        SEQUENCE_LANE_1,
        SEQUENCE_WAIT,
        SEQUENCE_OUTPUT_LANE_0,
        SEQUENCE_OUTPUT_WAIT
    } sequence_t;

    // Input queue, four words so that the stream runs at full rate behind the registered dft_ready. Each
    // word carries the count of tap blocks done when it arrived.

    logic [52:0] queue_word [4];
    logic [1:0]  queue_read;
    logic [1:0]  queue_write;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        queue_pop;
    logic [47:0] word_data;
    logic [1:0]  word_kind;
    logic        word_last;
    logic [1:0]  word_stamp;
    logic [1:0]  done_count;

    // We read the queue only as a whole array, through this function. Synthesis would otherwise take it
    // for a memory, and Yosys cannot map a memory whose words load on different gated clocks.
    function automatic logic [52:0] queue_entry(input logic [52:0] words [4], input logic [1:0] index);
        return words[index];
    endfunction

    assign {word_stamp, word_last, word_kind, word_data} = queue_entry(queue_word, queue_read);
    assign queue_count_next = queue_count + 3'(dft_word_valid) - 3'(queue_pop);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            queue_read <= '0;
            queue_write <= '0;
            queue_count <= '0;
            dft_ready <= 1'b0;
        end else begin
            if (dft_word_valid) begin
                queue_write <= queue_write + 2'd1;
            end
            if (queue_pop) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count_next;
            dft_ready <= (queue_count_next + 3'(dft_ready)) < 3'd4;
        end
    end

    // Queue entries, one clock gate each

    for (genvar i = 0; i < 4; i++) begin : g_queue
        logic queue_load;
        logic queue_clk;

        assign queue_load = dft_word_valid && queue_write == 2'(i);

        ceq_clock_gate u_gate (
            .clk       (clk),
            .enable    (queue_load | ~reset_n),
            .scan_en   (scan_en),
            .gated_clk (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            if (queue_load) begin
                queue_word[i] <= {done_count, dft_word_last, dft_word_kind, dft_word_data};
            end
        end
    end

    // Settings copies

    typedef struct packed {
        logic [2:0]  modulation;
        logic [31:0] threshold;
        logic [31:0] noise_var;
        logic [5:0]  weight_shift;
        logic [14:0] level;
    } settings_t;

    logic        copy_busy [2];
    logic [2:0]  copy_modulation [2];
    logic [31:0] copy_threshold [2];
    logic [31:0] copy_noise_var [2];
    logic [5:0]  copy_weight_shift [2];
    logic [14:0] copy_level [2];
    logic        interp_copy;
    logic        grant;
    logic        grant_copy;
    settings_t   interp_settings;

    // The copies are read as whole arrays, like the input queue
    function automatic settings_t copy_settings(input logic [2:0] modulation [2], input logic [31:0] threshold [2],
                                                input logic [31:0] noise_var [2], input logic [5:0] weight_shift [2],
                                                input logic [14:0] level [2], input logic index);
        return '{modulation[index], threshold[index], noise_var[index], weight_shift[index], level[index]};
    endfunction

    assign grant = interp_request && !interp_grant && (!copy_busy[0] || !copy_busy[1]);
    assign grant_copy = copy_busy[0];
    assign interp_settings = copy_settings(copy_modulation, copy_threshold, copy_noise_var, copy_weight_shift,
                                           copy_level, interp_copy);
    assign threshold = interp_settings.threshold;

    // One clock gate for each copy

    for (genvar c = 0; c < 2; c++) begin : g_copy
        logic copy_load;
        logic copy_clk;

        assign copy_load = grant && grant_copy == 1'(c);

        ceq_clock_gate u_gate (
            .clk       (clk),
            .enable    (copy_load | ~reset_n),
            .scan_en   (scan_en),
            .gated_clk (copy_clk)
        );

        always_ff @(posedge copy_clk) begin
            if (copy_load) begin
                copy_modulation[c] <= active_modulation;
                copy_threshold[c] <= active_threshold;
                copy_noise_var[c] <= active_noise_var;
                copy_weight_shift[c] <= active_weight_shift;
                copy_level[c] <= active_level;
            end
        end
    end

    // Tap blocks sent and not yet answered, oldest first, with their copy and the bodies behind them

    logic       tap_queue [2];
    logic [1:0] tap_behind [2];
    logic [1:0] tap_count;
    logic       tap_pop;

    // Bodies in the output pass, oldest first

    logic       output_queue [2];
    logic [1:0] output_count;
    logic       output_push;

    // Block dispatch

    buffer_state_t buffer_state [2];
    logic [1:0]    buffer_age [2];
    logic          newest_buffer;
    logic          in_block;
    logic          skipping;
    logic [11:0]   word_count;
    action_t       action;
    logic          block_buffer;
    logic          block_mean;
    logic          expect_half;
    logic          partner_paired;
    logic          paired_buffer;
    logic          paired_copy;
    logic          start_passes;
    logic          passes_done;
    logic          passes_running;

    logic          first_word;
    logic          stall;
    logic          block_end;
    logic          block_good;
    logic          too_short;
    logic          too_long;
    action_t       next_action;
    logic          next_buffer;
    action_t       current_action;
    logic          current_buffer;
    logic          current_mean;
    logic          take_body;
    logic          pair_mean;
    logic          drop_partner;
    logic          waiting [2];
    logic [1:0]    recent_blocks;
    logic          answerable;
    logic          match [2];
    logic          stale [2];
    logic          body_first;
    logic          pairing_lost;
    logic          kind_error;

    assign waiting[0] = buffer_state[0] == BUFFER_WAITING;
    assign waiting[1] = buffer_state[1] == BUFFER_WAITING;
    assign first_word = !in_block;

    // A response answers only a tap block done before its first word arrived. Its body is the waiting
    // one with as many bodies after it as entered the engine behind the tap block's own body, and
    // waiting bodies older than that can no longer be answered.
    assign recent_blocks = done_count - word_stamp;
    assign answerable = tap_count > recent_blocks;

    for (genvar b = 0; b < 2; b++) begin : g_match
        assign match[b] = waiting[b] && buffer_age[b] == tap_behind[0] && tap_behind[0] != 2'd3;
        assign stale[b] = waiting[b] && buffer_age[b] >= tap_behind[0] && !match[b];
    end

    // A mean response waits at its first word until the weight RAMs are released by the passes
    assign stall = first_word && word_kind == 2'd1 && passes_running;
    assign queue_pop = (queue_count != 3'd0) && !stall;
    assign too_short = word_last && word_count != LAST_WORD;
    assign too_long = !word_last && word_count == LAST_WORD;
    assign block_end = queue_pop && !skipping && (word_last || too_long);
    assign block_good = word_last && word_count == LAST_WORD;

    // Decision on the first word of a block
    always_comb begin
        next_action = ACTION_DROP;
        next_buffer = 1'b0;
        case (word_kind)
            2'd0: begin
                if (buffer_state[0] == BUFFER_FREE) begin
                    next_action = ACTION_BODY;
                    next_buffer = 1'b0;
                end else if (buffer_state[1] == BUFFER_FREE) begin
                    next_action = ACTION_BODY;
                    next_buffer = 1'b1;
                end else if (waiting[0] && waiting[1]) begin
                    next_action = ACTION_BODY;
                    next_buffer = ~newest_buffer;
                end else if (waiting[0] || waiting[1]) begin
                    next_action = ACTION_BODY;
                    next_buffer = waiting[1];
                end
            end
            2'd1: begin
                if (answerable && (match[0] || match[1])) begin
                    next_action = ACTION_MEAN;
                    next_buffer = match[1];
                end
            end
            2'd2: begin
                if (expect_half && partner_paired) begin
                    next_action = ACTION_HALF;
                    next_buffer = paired_buffer;
                end
            end
            default: begin
                next_action = ACTION_DROP;
            end
        endcase
    end

    assign current_action = first_word ? next_action : action;
    assign current_buffer = first_word ? next_buffer : block_buffer;
    assign current_mean = first_word ? (word_kind == 2'd1) : block_mean;
    assign take_body = queue_pop && first_word && next_action == ACTION_BODY;
    assign pair_mean = queue_pop && first_word && next_action == ACTION_MEAN;
    assign tap_pop = queue_pop && first_word && word_kind == 2'd1 && answerable;
    assign body_first = queue_pop && first_word && word_kind == 2'd0;
    assign drop_partner = queue_pop && first_word && expect_half && partner_paired && word_kind != 2'd2;
    assign pairing_lost = block_end && !block_good && (current_action == ACTION_MEAN || current_action == ACTION_HALF);
    assign kind_error = word_kind == 2'd3 || (word_kind == 2'd2 && !expect_half) || (expect_half && word_kind != 2'd2);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            in_block <= 1'b0;
            skipping <= 1'b0;
            word_count <= '0;
            action <= ACTION_DROP;
            block_mean <= 1'b0;
            expect_half <= 1'b0;
            partner_paired <= 1'b0;
            buffer_state[0] <= BUFFER_FREE;
            buffer_state[1] <= BUFFER_FREE;
            buffer_age[0] <= 2'd0;
            buffer_age[1] <= 2'd0;
            dft_short <= 1'b0;
            dft_long <= 1'b0;
            dft_kind <= 1'b0;
            body_dropped <= 1'b0;
            response_dropped <= 1'b0;
            start_passes <= 1'b0;
        end else begin
            start_passes <= 1'b0;
            dft_short <= queue_pop && !skipping && too_short;
            dft_long <= queue_pop && !skipping && too_long;
            dft_kind <= queue_pop && first_word && kind_error;
            body_dropped <= 1'b0;
            response_dropped <= 1'b0;

            // Word position, the words after a long block are taken and ignored up to dft_last
            if (queue_pop) begin
                if (skipping) begin
                    skipping <= !word_last;
                    in_block <= !word_last;
                end else if (word_last) begin
                    in_block <= 1'b0;
                    word_count <= '0;
                end else if (too_long) begin
                    skipping <= 1'b1;
                    word_count <= '0;
                end else begin
                    in_block <= 1'b1;
                    word_count <= word_count + 12'd1;
                end
            end

            // First word of a block
            if (queue_pop && first_word) begin
                action <= next_action;
                block_buffer <= next_buffer;
                block_mean <= word_kind == 2'd1;
                expect_half <= 1'b0;
                if (word_kind == 2'd1 && next_action == ACTION_DROP) begin
                    response_dropped <= 1'b1;
                end
                if (word_kind == 2'd2 && !expect_half) begin
                    response_dropped <= 1'b1;
                end
            end

            // Mean response left without its half-difference partner
            if (drop_partner) begin
                buffer_state[paired_buffer] <= BUFFER_FREE;
                partner_paired <= 1'b0;
                body_dropped <= 1'b1;
                response_dropped <= 1'b1;
            end

            if (take_body) begin
                buffer_state[next_buffer] <= BUFFER_FILLING;
                if (buffer_state[next_buffer] == BUFFER_WAITING) begin
                    body_dropped <= 1'b1;
                end
            end

            // Bodies counted from the newest, every body block included
            if (body_first) begin
                for (int b = 0; b < 2; b++) begin
                    if (take_body && next_buffer == 1'(b))
                        buffer_age[b] <= 2'd0;
                    else if (buffer_age[b] != 2'd3)
                        buffer_age[b] <= buffer_age[b] + 2'd1;
                end
            end

            if (tap_pop) begin
                for (int b = 0; b < 2; b++) begin
                    if (stale[b]) begin
                        buffer_state[b] <= BUFFER_FREE;
                        body_dropped <= 1'b1;
                    end
                end
            end

            if (pair_mean) begin
                buffer_state[next_buffer] <= BUFFER_PAIRED;
                paired_buffer <= next_buffer;
                paired_copy <= tap_queue[0];
            end

            // End of a block
            if (block_end) begin
                expect_half <= current_mean;
                partner_paired <= current_mean && current_action == ACTION_MEAN && block_good;
                case (current_action)
                    ACTION_BODY: begin
                        buffer_state[current_buffer] <= block_good ? BUFFER_WAITING : BUFFER_FREE;
                        if (block_good) begin
                            newest_buffer <= current_buffer;
                        end
                    end
                    ACTION_MEAN: begin
                        if (!block_good) begin
                            buffer_state[current_buffer] <= BUFFER_FREE;
                            body_dropped <= 1'b1;
                            response_dropped <= 1'b1;
                        end
                    end
                    ACTION_HALF: begin
                        if (block_good) begin
                            start_passes <= 1'b1;
                        end else begin
                            buffer_state[current_buffer] <= BUFFER_FREE;
                            body_dropped <= 1'b1;
                            response_dropped <= 1'b1;
                        end
                    end
                    default: begin
                    end
                endcase
            end

            if (passes_done) begin
                buffer_state[paired_buffer] <= BUFFER_FREE;
            end
        end
    end

    // Copy bookkeeping

    logic free_unpaired;
    logic free_paired;
    logic free_output;

    assign free_unpaired = tap_pop && next_action == ACTION_DROP;
    assign free_paired = pairing_lost || drop_partner;
    assign free_output = symbol_last_accepted && output_count != 2'd0;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            copy_busy[0] <= 1'b0;
            copy_busy[1] <= 1'b0;
            interp_grant <= 1'b0;
            interp_copy <= 1'b0;
        end else begin
            interp_grant <= grant;
            if (grant) begin
                copy_busy[grant_copy] <= 1'b1;
                interp_copy <= grant_copy;
            end
            if (free_unpaired) begin
                copy_busy[tap_queue[0]] <= 1'b0;
            end
            if (free_paired) begin
                copy_busy[paired_copy] <= 1'b0;
            end
            if (free_output) begin
                copy_busy[output_queue[0]] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tap_count <= '0;
            done_count <= '0;
        end else begin
            if (tap_block_done) begin
                done_count <= done_count + 2'd1;
            end
            case ({tap_block_done, tap_pop})
                2'b10: begin
                    tap_queue[tap_count[0]] <= interp_copy;
                    tap_behind[tap_count[0]] <= tap_block_behind;
                    tap_count <= tap_count + 2'd1;
                end
                2'b01: begin
                    tap_queue[0] <= tap_queue[1];
                    tap_behind[0] <= tap_behind[1];
                    tap_count <= tap_count - 2'd1;
                end
                2'b11: begin
                    tap_queue[0] <= (tap_count == 2'd1) ? interp_copy : tap_queue[1];
                    tap_behind[0] <= (tap_count == 2'd1) ? tap_block_behind : tap_behind[1];
                    tap_queue[1] <= interp_copy;
                    tap_behind[1] <= tap_block_behind;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            output_count <= '0;
        end else begin
            case ({output_push, free_output})
                2'b10: begin
                    output_queue[output_count[0]] <= paired_copy;
                    output_count <= output_count + 2'd1;
                end
                2'b01: begin
                    output_queue[0] <= output_queue[1];
                    output_count <= output_count - 2'd1;
                end
                2'b11: begin
                    output_queue[0] <= (output_count == 2'd1) ? paired_copy : output_queue[1];
                    output_queue[1] <= paired_copy;
                end
                default: begin
                end
            endcase
        end
    end

    // Words to the receive buffers and the band builder

    logic body_load;
    logic body_clk;
    logic response_load;
    logic response_clk;

    assign body_load = queue_pop && !skipping && current_action == ACTION_BODY;
    assign response_load = queue_pop && !skipping && (current_action == ACTION_MEAN || current_action == ACTION_HALF);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            body_valid <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            body_valid <= body_load;
            response_valid <= response_load;
        end
    end

    ceq_clock_gate u_gate_body (
        .clk       (clk),
        .enable    (body_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (body_clk)
    );

    always_ff @(posedge body_clk) begin
        if (body_load) begin
            body_buffer <= current_buffer;
            body_carrier <= word_count;
            body_data <= word_data;
        end
    end

    ceq_clock_gate u_gate_response (
        .clk       (clk),
        .enable    (response_load | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (response_load) begin
            response_kind <= current_action == ACTION_HALF;
            response_carrier <= word_count;
            response_data <= word_data;
        end
    end

    settings_t paired_settings;

    assign paired_settings = copy_settings(copy_modulation, copy_threshold, copy_noise_var, copy_weight_shift,
                                           copy_level, paired_copy);
    assign band_noise_var = paired_settings.noise_var;
    assign band_weight_shift = paired_settings.weight_shift;
    assign band_level = paired_settings.level;

    // Pass sequence

    sequence_t   sequence_state;
    logic [3:0]  timer;

    assign passes_running = start_passes || sequence_state != SEQUENCE_IDLE;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            sequence_state <= SEQUENCE_IDLE;
            pass_start <= '0;
            pass_number <= '0;
            timer <= '0;
            output_push <= 1'b0;
            passes_done <= 1'b0;
        end else begin
            pass_start <= '0;
            output_push <= 1'b0;
            passes_done <= 1'b0;
            timer <= (timer == 4'd15) ? timer : timer + 4'd1;
            case (sequence_state)
                SEQUENCE_IDLE: begin
                    if (start_passes) begin
                        sequence_state <= SEQUENCE_SETTLE;
                        pass_number <= 2'd0;
                        timer <= '0;
                    end
                end
                SEQUENCE_SETTLE: begin
                    if (band_busy) begin
                        timer <= '0;
                    end else if (timer >= 4'd4) begin
                        sequence_state <= SEQUENCE_LANE_0;
                    end
                end
                SEQUENCE_LANE_0: begin
                    pass_start[0] <= 1'b1;
                    timer <= '0;
                    if (pass_number == 2'd3) begin
                        output_push <= 1'b1;
                        sequence_state <= SEQUENCE_OUTPUT_LANE_0;
                    end else begin
                        sequence_state <= (N_LANES == 2) ? SEQUENCE_LANE_1 : SEQUENCE_WAIT;
                    end
                end
                SEQUENCE_LANE_1: begin
                    if (timer == 4'd7) begin
                        pass_start[1] <= 1'b1;
                        timer <= '0;
                        sequence_state <= SEQUENCE_WAIT;
                    end
                end
                SEQUENCE_WAIT: begin
                    if (timer >= 4'd2 && lane_busy == 2'b00) begin
                        pass_number <= pass_number + 2'd1;
                        sequence_state <= SEQUENCE_LANE_0;
                    end
                end
                SEQUENCE_OUTPUT_LANE_0: begin
                    if (timer >= 4'd2 && !lane_issuing[0]) begin
                        if (N_LANES == 2) begin
                            pass_start[1] <= 1'b1;
                        end
                        timer <= '0;
                        sequence_state <= SEQUENCE_OUTPUT_WAIT;
                    end
                end
                SEQUENCE_OUTPUT_WAIT: begin
                    if (timer >= 4'd2 && lane_busy == 2'b00) begin
                        passes_done <= 1'b1;
                        sequence_state <= SEQUENCE_IDLE;
                    end
                end
                default: begin
                    sequence_state <= SEQUENCE_IDLE;
                end
            endcase
        end
    end

    assign pass_buffer = paired_buffer;
    assign pass_modulation = paired_settings.modulation;
    assign pass_level = paired_settings.level;

endmodule

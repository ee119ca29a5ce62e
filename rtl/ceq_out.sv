// Output unit. Symbols of the fourth pass queue here in carrier order. A lane issues a carrier
// only while the queue has room for it and for every carrier already in flight, so the lanes
// never stall once a carrier has entered the loop.

module ceq_out (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        scan_en,

    input  logic [1:0]  symbol_issue,
    input  logic [1:0]  symbol_valid,
    input  logic [23:0] symbol_data [2],
    input  logic [11:0] symbol_csi [2],
    input  logic [1:0]  symbol_last,
    output logic        symbol_space,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [36:0] out_word
);

    localparam int DEPTH = 10;

    logic [36:0] queue_word [DEPTH];
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer;
    logic [3:0]  queued;
    logic [3:0]  in_flight;
    logic        push;
    logic        pop;
    logic [3:0]  queued_next;
    logic [3:0]  in_flight_next;
    logic [36:0] push_word;

    // We read the queue only as a whole array, through this function. Synthesis would otherwise take it
    // for a memory, and Yosys cannot map a memory whose words load on different gated clocks.
    function automatic logic [36:0] queue_entry(input logic [36:0] words [DEPTH], input logic [3:0] index);
        return words[index];
    endfunction

    assign push = |symbol_valid;
    assign pop = out_valid && out_ready;
    assign push_word = symbol_valid[1] ? {symbol_last[1], symbol_csi[1], symbol_data[1]}
                                       : {symbol_last[0], symbol_csi[0], symbol_data[0]};
    assign queued_next = queued + 4'(push) - 4'(pop);
    assign in_flight_next = in_flight + 4'(|symbol_issue) - 4'(push);
    assign out_valid = queued != 4'd0;
    assign out_word = queue_entry(queue_word, read_pointer);

    // Space is registered, so it allows for the one carrier that can issue before it updates
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_pointer <= '0;
            write_pointer <= '0;
            queued <= '0;
            in_flight <= '0;
            symbol_space <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
            end
            queued <= queued_next;
            in_flight <= in_flight_next;
            symbol_space <= (queued_next + in_flight_next) < 4'(DEPTH);
        end
    end

    // Queue entries, one clock gate each

    for (genvar i = 0; i < DEPTH; i++) begin : g_queue
        logic queue_load;
        logic queue_clk;

        assign queue_load = push && write_pointer == 4'(i);

        ceq_clock_gate u_gate (
            .clk       (clk),
            .enable    (queue_load | ~reset_n),
            .scan_en   (scan_en),
            .gated_clk (queue_clk)
        );

        always_ff @(posedge queue_clk) begin
            if (queue_load) begin
                queue_word[i] <= push_word;
            end
        end
    end

endmodule

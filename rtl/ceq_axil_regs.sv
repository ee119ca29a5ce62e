// AXI4-Lite slave and register file. One write and one read are held at a time. A write is performed on
// the edge after both its address and data are held, a read on the edge after its address is held, and
// each channel's ready stays low until the response is taken. Settings are staged and copied to the
// active set by APPLY.

module ceq_axil_regs (
    input  logic        aclk,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic [2:0]  s_axi_awprot,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    input  logic [2:0]  s_axi_arprot,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic [7:0]  status_flags,
    input  logic [15:0] body_count,

    output logic [2:0]  active_modulation,
    output logic [31:0] active_threshold,
    output logic [31:0] active_noise_var,
    output logic [5:0]  active_weight_shift,
    output logic [14:0] active_level,
    output logic [7:0]  status_clear
);

    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_STATUS = 10'h001;
    localparam logic [9:0] ADDRESS_APPLY = 10'h002;
    localparam logic [9:0] ADDRESS_BODY_COUNT = 10'h003;
    localparam logic [9:0] ADDRESS_MODULATION = 10'h004;
    localparam logic [9:0] ADDRESS_THRESHOLD = 10'h005;
    localparam logic [9:0] ADDRESS_NOISE_VAR = 10'h006;
    localparam logic [9:0] ADDRESS_WEIGHT_SHIFT = 10'h007;
    localparam logic [9:0] ADDRESS_LEVEL = 10'h008;

    localparam logic [31:0] BLOCK_ID = 32'h4345_5101;
    localparam logic [5:0] WEIGHT_SHIFT_RESET = 6'd26;
    localparam logic [14:0] LEVEL_RESET = 15'd256;

    assign s_axi_bresp = 2'b00;
    assign s_axi_rresp = 2'b00;

    // Write address and data capture
    logic        write_address_held;
    logic        write_data_held;
    logic [9:0]  write_address;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_now;
    logic        write_response_taken;

    assign write_now = write_address_held & write_data_held & ~s_axi_bvalid;
    assign write_response_taken = s_axi_bvalid & s_axi_bready;

    always_ff @(posedge aclk) begin
        if (s_axi_awvalid & s_axi_awready)
            write_address <= s_axi_awaddr[11:2];
        if (s_axi_wvalid & s_axi_wready) begin
            write_data <= s_axi_wdata;
            write_strobe <= s_axi_wstrb;
        end
    end

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            if (write_response_taken) begin
                write_address_held <= 1'b0;
                s_axi_awready <= 1'b1;
            end else if (s_axi_awvalid & s_axi_awready) begin
                write_address_held <= 1'b1;
                s_axi_awready <= 1'b0;
            end else begin
                s_axi_awready <= ~write_address_held;
            end

            if (write_response_taken) begin
                write_data_held <= 1'b0;
                s_axi_wready <= 1'b1;
            end else if (s_axi_wvalid & s_axi_wready) begin
                write_data_held <= 1'b1;
                s_axi_wready <= 1'b0;
            end else begin
                s_axi_wready <= ~write_data_held;
            end

            if (write_now)
                s_axi_bvalid <= 1'b1;
            else if (write_response_taken)
                s_axi_bvalid <= 1'b0;
        end
    end

    // Byte-enabled write data
    logic [31:0] strobe_mask;
    logic [31:0] masked_data;

    assign strobe_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
    assign masked_data = write_data & strobe_mask;

    // Register file clock gate
    logic register_clk;
    logic apply_now;

    assign apply_now = write_now & (write_address == ADDRESS_APPLY) & write_strobe[0] & write_data[0];

    ceq_clock_gate u_clock_gate (
        .clk       (aclk),
        .enable    (write_now | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
    );

    // Staging registers
    logic [2:0]  modulation;
    logic [31:0] threshold;
    logic [31:0] noise_var;
    logic [5:0]  weight_shift;
    logic [14:0] level;

    always_ff @(posedge register_clk) begin
        if (!reset_n) begin
            modulation <= 3'd0;
            threshold <= 32'd0;
            noise_var <= 32'd0;
            weight_shift <= WEIGHT_SHIFT_RESET;
            level <= LEVEL_RESET;
        end else if (write_now) begin
            case (write_address)
                ADDRESS_MODULATION:
                    modulation <= (modulation & ~strobe_mask[2:0]) | masked_data[2:0];
                ADDRESS_THRESHOLD:
                    threshold <= (threshold & ~strobe_mask) | masked_data;
                ADDRESS_NOISE_VAR:
                    noise_var <= (noise_var & ~strobe_mask) | masked_data;
                ADDRESS_WEIGHT_SHIFT:
                    weight_shift <= (weight_shift & ~strobe_mask[5:0]) | masked_data[5:0];
                ADDRESS_LEVEL:
                    level <= (level & ~strobe_mask[14:0]) | masked_data[14:0];
                default: ;
            endcase
        end
    end

    // Active set
    always_ff @(posedge register_clk) begin
        if (!reset_n) begin
            active_modulation <= 3'd0;
            active_threshold <= 32'd0;
            active_noise_var <= 32'd0;
            active_weight_shift <= WEIGHT_SHIFT_RESET;
            active_level <= LEVEL_RESET;
        end else if (apply_now) begin
            active_modulation <= modulation;
            active_threshold <= threshold;
            active_noise_var <= noise_var;
            active_weight_shift <= weight_shift;
            active_level <= level;
        end
    end

    // Status clear, held for one aclk cycle
    always_ff @(posedge aclk) begin
        if (!reset_n)
            status_clear <= 8'd0;
        else if (write_now & (write_address == ADDRESS_STATUS))
            status_clear <= masked_data[7:0];
        else
            status_clear <= 8'd0;
    end

    // Read address capture and read data
    logic       read_address_held;
    logic [9:0] read_address;
    logic       read_now;
    logic [31:0] read_value;

    assign read_now = read_address_held & ~s_axi_rvalid;

    always_ff @(posedge aclk) begin
        if (s_axi_arvalid & s_axi_arready)
            read_address <= s_axi_araddr[11:2];
    end

    always_comb begin
        case (read_address)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = {24'd0, status_flags};
            ADDRESS_BODY_COUNT: read_value = {16'd0, body_count};
            ADDRESS_MODULATION: read_value = {29'd0, modulation};
            ADDRESS_THRESHOLD: read_value = threshold;
            ADDRESS_NOISE_VAR: read_value = noise_var;
            ADDRESS_WEIGHT_SHIFT: read_value = {26'd0, weight_shift};
            ADDRESS_LEVEL: read_value = {17'd0, level};
            default: read_value = 32'd0;
        endcase
    end

    always_ff @(posedge aclk) begin
        if (read_now)
            s_axi_rdata <= read_value;
    end

    always_ff @(posedge aclk) begin
        if (!reset_n) begin
            read_address_held <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            if (s_axi_rvalid & s_axi_rready) begin
                read_address_held <= 1'b0;
                s_axi_arready <= 1'b1;
            end else if (s_axi_arvalid & s_axi_arready) begin
                read_address_held <= 1'b1;
                s_axi_arready <= 1'b0;
            end else begin
                s_axi_arready <= ~read_address_held;
            end

            if (read_now)
                s_axi_rvalid <= 1'b1;
            else if (s_axi_rvalid & s_axi_rready)
                s_axi_rvalid <= 1'b0;
        end
    end

endmodule

// Band builder against the model's weight words, block by block as frame control sends them

module ceq_band_tb;

    localparam int MAX_BLOCKS = 1024;
    localparam int MAX_WORDS = 16384;
    localparam int BLOCK_WORDS = 6;
    localparam int REPORTED = 10;
    localparam int IDLE_LIMIT = 100;
    localparam logic [63:0] MEAN_FIELDS = 64'hffff_fff0_0000_0fff;
    localparam logic [63:0] HALF_FIELDS = 64'h0000_000f_ffff_f000;

    logic        clk = 1'b0;
    logic        reset_n = 1'b0;
    logic        response_valid = 1'b0;
    logic        response_kind = 1'b0;
    logic [11:0] response_carrier = '0;
    logic [47:0] response_data = '0;
    logic [31:0] noise_var = '0;
    logic [5:0]  weight_shift = 6'd26;
    logic [14:0] level = 15'd256;
    logic        weight_write;
    logic [11:0] weight_carrier;
    logic [63:0] weight_data;
    logic        weight_kind;
    logic        band_busy;

    ceq_band u_band (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (1'b0),
        .response_valid   (response_valid),
        .response_kind    (response_kind),
        .response_carrier (response_carrier),
        .response_data    (response_data),
        .noise_var        (noise_var),
        .weight_shift     (weight_shift),
        .level            (level),
        .weight_write     (weight_write),
        .weight_carrier   (weight_carrier),
        .weight_data      (weight_data),
        .weight_kind      (weight_kind),
        .band_busy        (band_busy)
    );

    always #5 clk = ~clk;

    // Vectors

    logic [31:0] blocks [2 + BLOCK_WORDS * MAX_BLOCKS];
    logic [55:0] responses [MAX_WORDS];
    logic [79:0] weights [MAX_WORDS];
    int          word_block [MAX_WORDS];
    int          block_count;
    int          word_count;

    function automatic logic [31:0] block_field(int block, int index);
        return blocks[2 + BLOCK_WORDS * block + index];
    endfunction

    // Comparison at the falling edge, in the order of the words

    logic checking = 1'b0;
    int   written = 0;
    int   wrong = 0;

    function automatic string fields(logic kind, logic [11:0] carrier, logic [63:0] data);
        if (kind) begin
            return $sformatf("carrier %0d Si %0d Sq %0d", carrier, $signed(data[35:24]), $signed(data[23:12]));
        end
        return $sformatf("carrier %0d Wi %0d Wq %0d b %0d", carrier, $signed(data[63:50]), $signed(data[49:36]),
                         data[11:0]);
    endfunction

    always @(negedge clk) begin
        logic        kind;
        logic [11:0] carrier;
        logic [63:0] data;
        int          block;

        if (checking && weight_write) begin
            if (written >= word_count) begin
                wrong++;
                if (wrong <= REPORTED) begin
                    $display("word %0d: written beyond the last word, %s", written,
                             fields(weight_kind, weight_carrier, weight_data));
                end
            end else begin
                {kind, carrier, data} = {weights[written][76], weights[written][75:64], weights[written][63:0]};
                if (weight_kind !== kind || weight_carrier !== carrier
                        || (weight_data & (kind ? HALF_FIELDS : MEAN_FIELDS)) !== data) begin
                    wrong++;
                    if (wrong <= REPORTED) begin
                        block = word_block[written];
                        $display("word %0d: block %0d, %s %0d %0d, NOISE_VAR %0d WEIGHT_SHIFT %0d LEVEL %0d",
                                 written, block, kind ? "Dh" : "H", $signed(responses[written][47:24]),
                                 $signed(responses[written][23:0]), block_field(block, 2), block_field(block, 3),
                                 block_field(block, 4));
                        $display("  got %s, kind %0d", fields(weight_kind, weight_carrier, weight_data), weight_kind);
                        $display("  expected %s, kind %0d", fields(kind, carrier, data), kind);
                    end
                end
            end
            written++;
        end
    end

    // Stimulus

    task automatic idle_cycle();
        response_valid = 1'b0;
        response_kind = 1'($urandom);
        response_carrier = ($urandom % 4 == 0) ? 12'd0 : 12'($urandom);
        response_data = {16'($urandom), 32'($urandom)};
        @(posedge clk);
        #1;
    endtask

    task automatic fail(string message);
        $display("BAND FAIL: %s", message);
        $finish;
    endtask

    task automatic wait_idle(string after);
        int cycles;

        cycles = 0;
        while (band_busy || weight_write) begin
            idle_cycle();
            cycles++;
            if (cycles > IDLE_LIMIT) begin
                fail($sformatf("still busy %0d cycles after %s", IDLE_LIMIT, after));
            end
        end
    endtask

    initial begin
        string folder;
        int    word;
        int    kind;
        int    length;
        int    wait_cycles;

        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "tests/cases/band";
        end
        blocks[0] = '0;
        $readmemh({folder, "/blocks.hex"}, blocks);
        $readmemh({folder, "/responses.hex"}, responses);
        $readmemh({folder, "/weights.hex"}, weights);
        block_count = int'(blocks[0]);
        word_count = int'(blocks[1]);
        if (block_count < 1 || block_count > MAX_BLOCKS || word_count < 1 || word_count > MAX_WORDS) begin
            fail($sformatf("no usable vectors in %s (%0d blocks, %0d words)", folder, block_count, word_count));
        end
        word = 0;
        for (int block = 0; block < block_count; block++) begin
            for (int i = 0; i < int'(block_field(block, 1)); i++) begin
                word_block[word++] = block;
            end
        end
        if (word != word_count) begin
            fail($sformatf("the blocks hold %0d words, the header %0d", word, word_count));
        end

        // Reset
        repeat (4) idle_cycle();
        reset_n = 1'b1;
        repeat (4) idle_cycle();
        checking = 1'b1;

        // Blocks, each waiting for an idle pipeline unless it follows the previous block directly. Its
        // settings are applied with its first word, and a block that follows directly must keep them.
        word = 0;
        for (int block = 0; block < block_count; block++) begin
            kind = int'(block_field(block, 0));
            length = int'(block_field(block, 1));
            wait_cycles = int'(block_field(block, 5));
            if (wait_cycles > 0) begin
                wait_idle($sformatf("block %0d", block - 1));
                repeat (wait_cycles) idle_cycle();
            end else if (noise_var != block_field(block, 2) || weight_shift != 6'(block_field(block, 3))
                         || level != 15'(block_field(block, 4))) begin
                fail($sformatf("block %0d changes the settings while the band builder is busy", block));
            end
            for (int carrier = 0; carrier < length; carrier++) begin
                repeat (int'(responses[word][55:48])) idle_cycle();
                if (carrier == 0) begin
                    noise_var = block_field(block, 2);
                    weight_shift = 6'(block_field(block, 3));
                    level = 15'(block_field(block, 4));
                end
                response_valid = 1'b1;
                response_kind = kind[0];
                response_carrier = 12'(carrier);
                response_data = responses[word][47:0];
                @(posedge clk);
                #1;
                word++;
            end
        end
        idle_cycle();
        wait_idle("the last block");
        repeat (20) idle_cycle();

        if (written == word_count && wrong == 0) begin
            $display("BAND PASS: %0d words", word_count);
        end else begin
            $display("BAND FAIL: %0d of %0d words wrong, %0d written", wrong, word_count, written);
        end
        $finish;
    end

    // Time-out

    initial begin
        #10ms;
        fail("time-out");
    end

endmodule

// Block interleaver

module thp_interleaver (
    input  logic clk,
    input  logic reset,
    input  logic [9:0] code_symbol,
    input  logic code_valid,
    output logic [1:0] full,
    output logic busy,
    output logic data_ready,
    input  logic start_read,
    input  logic take,
    output logic [19:0] pair
);

    localparam logic [6:0] LAST_WORD = 7'd90;
    localparam logic [3:0] GROUP_PAIRS = 4'd12;
    localparam logic [3:0] LAST_GROUP_PAIRS = 4'd8;

    // Fill side
    logic [59:0] word;
    logic [2:0] write_slot;
    logic [6:0] write_word;
    logic [1:0] write_codeword;
    logic write_pair;

    // Bank ports
    logic [3:0] bank_select;
    logic [3:0] bank_write;
    logic [3:0][7:0] bank_address;
    logic [3:0][63:0] bank_data;

    // Read side
    logic read_pair;
    logic reading;
    logic [6:0] fetch_group;
    logic fetching;
    logic fetch_pair;
    logic fetch_last;
    logic [2:0] read_first;
    logic [2:0] read_second;
    logic [3:0][59:0] next_word;
    logic next_valid;
    logic next_last;
    logic [3:0][59:0] current_word;
    logic [3:0] current_pairs;
    logic pair_select;

    logic word_end;
    logic block_end;
    logic write_issue;
    logic [1:0] write_bank;
    logic [7:0] write_address;
    logic issue_first;
    logic read_now;
    logic read_bank_pair;
    logic [7:0] read_address;
    logic [3:0] write_hit;
    logic [3:0] read_hit;
    logic promote;

    // Find the end of a word and of a block on the fill side
    assign word_end = (write_slot == 3'd5) | ((write_word == LAST_WORD) & (write_slot == 3'd3));
    assign block_end = word_end & (write_word == LAST_WORD) & (write_codeword == 2'd3);
    assign write_issue = code_valid & word_end;
    assign write_bank = {write_pair, write_codeword[1]};
    assign write_address = {write_codeword[0], write_word};

    // Fetch a group as two reads from each bank of the pair
    assign issue_first = reading & !next_valid & !fetching;
    assign read_now = issue_first | read_first[0];
    assign read_bank_pair = read_first[0] ? fetch_pair : read_pair;
    assign read_address = {read_first[0], fetch_group};

    // Route each bank to the fill side or the read side
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            write_hit[b] = write_issue & (write_bank == 2'(b));
            read_hit[b] = read_now & (read_bank_pair == b[1]);
        end
    end

    // Move the next group in once the current one is spent
    assign promote = next_valid & ((current_pairs == '0) | (take & (current_pairs == 4'd1)));

    // Present the current pair and the flags
    assign pair = pair_select ? {current_word[3][9:0], current_word[2][9:0]} : {current_word[1][9:0], current_word[0][9:0]};
    assign data_ready = full[read_pair];
    assign busy = (write_slot != '0) | (write_word != '0) | (write_codeword != '0) | (bank_write != '0) | (full != '0);

    // Write the word register straight to the banks, which sample it one edge after its last symbol
    for (genvar b = 0; b < 4; b++) begin : bank
        thp_sram_256x64 memory (
            .clk(clk),
            .select(bank_select[b]),
            .write(bank_write[b]),
            .address(bank_address[b]),
            .write_data({4'd0, word}),
            .read_data(bank_data[b])
        );
    end

    // Collect six symbols per word
    always_ff @(posedge clk) begin
        if (reset) begin
            word <= '0;
            write_slot <= '0;
            write_word <= '0;
            write_codeword <= '0;
            write_pair <= 1'b0;
        end else if (code_valid) begin
            for (int j = 0; j < 6; j++) begin
                if (write_slot == 3'(j))
                    word[10*j +: 10] <= code_symbol;
                else if (write_slot == '0)
                    word[10*j +: 10] <= '0;
            end

            write_slot <= word_end ? 3'd0 : write_slot + 3'd1;
            if (word_end)
                write_word <= (write_word == LAST_WORD) ? 7'd0 : write_word + 7'd1;
            if (word_end & (write_word == LAST_WORD))
                write_codeword <= write_codeword + 2'd1;
            if (block_end)
                write_pair <= !write_pair;
        end
    end

    // Drive the banks from registers
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_select <= '0;
            bank_write <= '0;
            bank_address <= '0;
        end else begin
            bank_select <= write_hit | read_hit;
            bank_write <= write_hit;
            for (int b = 0; b < 4; b++) begin
                if (write_hit[b])
                    bank_address[b] <= write_address;
                else if (read_hit[b])
                    bank_address[b] <= read_address;
            end
        end
    end

    // Set a pair full with its last word, clear it with its last fetch
    always_ff @(posedge clk) begin
        if (reset) begin
            full <= '0;
        end else begin
            for (int p = 0; p < 2; p++) begin
                if (write_issue & block_end & (write_pair == p[0]))
                    full[p] <= 1'b1;
                else if (read_first[0] & (fetch_group == LAST_WORD) & (fetch_pair == p[0]))
                    full[p] <= 1'b0;
            end
        end
    end

    // Step through the groups of a block
    always_ff @(posedge clk) begin
        if (reset) begin
            read_pair <= 1'b0;
            reading <= 1'b0;
            fetch_group <= '0;
            fetching <= 1'b0;
            fetch_pair <= 1'b0;
            fetch_last <= 1'b0;
            read_first <= '0;
            read_second <= '0;
        end else begin
            read_first <= {read_first[1:0], issue_first};
            read_second <= {read_second[1:0], read_first[0]};

            if (start_read) begin
                reading <= 1'b1;
                fetch_group <= '0;
            end

            if (issue_first) begin
                fetching <= 1'b1;
                fetch_pair <= read_pair;
                fetch_last <= fetch_group == LAST_WORD;
            end else if (read_second[2]) begin
                fetching <= 1'b0;
            end

            if (read_first[0]) begin
                fetch_group <= fetch_group + 7'd1;
                if (fetch_group == LAST_WORD) begin
                    reading <= 1'b0;
                    read_pair <= !read_pair;
                end
            end
        end
    end

    // Capture the group two edges after each read
    always_ff @(posedge clk) begin
        if (reset) begin
            next_word <= '0;
            next_valid <= 1'b0;
            next_last <= 1'b0;
        end else begin
            if (read_first[2]) begin
                next_word[0] <= fetch_pair ? bank_data[2][59:0] : bank_data[0][59:0];
                next_word[2] <= fetch_pair ? bank_data[3][59:0] : bank_data[1][59:0];
            end
            if (read_second[2]) begin
                next_word[1] <= fetch_pair ? bank_data[2][59:0] : bank_data[0][59:0];
                next_word[3] <= fetch_pair ? bank_data[3][59:0] : bank_data[1][59:0];
                next_valid <= 1'b1;
                next_last <= fetch_last;
            end else if (promote) begin
                next_valid <= 1'b0;
            end
        end
    end

    // Hand out symbol pairs in line order
    always_ff @(posedge clk) begin
        if (reset) begin
            current_word <= '0;
            current_pairs <= '0;
            pair_select <= 1'b0;
        end else if (promote) begin
            current_word <= next_word;
            current_pairs <= next_last ? LAST_GROUP_PAIRS : GROUP_PAIRS;
            pair_select <= 1'b0;
        end else if (take) begin
            current_pairs <= current_pairs - 4'd1;
            pair_select <= !pair_select;
            if (pair_select) begin
                current_word[2] <= {10'd0, current_word[2][59:10]};
                current_word[3] <= {10'd0, current_word[3][59:10]};
            end else begin
                current_word[0] <= {10'd0, current_word[0][59:10]};
                current_word[1] <= {10'd0, current_word[1][59:10]};
            end
        end
    end

    // Check that no bank is read and written at once, and neither side runs dry
    always @(posedge clk) begin
        if (!reset) begin
            assert ((write_hit & read_hit) == '0);
            assert (!issue_first | full[read_pair]);
            assert (!read_first[0] | full[fetch_pair]);
            assert (!code_valid | !full[write_pair]);
            assert (!take | (current_pairs != '0));
            assert (!start_read | (!reading & !fetching & !next_valid));
        end
    end

endmodule

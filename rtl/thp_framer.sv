// Ingress framer

module thp_framer (
    input  logic clk,
    input  logic reset,
    input  logic ready_ok,
    input  logic [31:0] in_tdata,
    input  logic in_tvalid,
    input  logic in_tlast,
    output logic in_tready,
    input  logic accept,
    input  logic [1:0] full,
    output logic [9:0] symbol,
    output logic symbol_valid,
    input  logic symbol_ready,
    output logic busy
);

    localparam logic [11:0] LAST_PAYLOAD_SLOT = 12'd2054;
    localparam logic [9:0] NO_FRAME_END = 10'd1023;
    localparam logic [10:0] SEED = 11'h7ff;

    // Port registers
    logic [31:0] port_data;
    logic port_last;
    logic port_valid;
    logic port_ready;

    // Two-word queue
    logic [31:0] head_data;
    logic head_last;
    logic [31:0] tail_data;
    logic tail_last;
    logic [1:0] queue_count;

    // Bit buffer, filled from bit 0 up to count
    logic [39:0] bits;
    logic [5:0] count;
    logic last_in_buffer;

    // Frame and block
    logic frame_open;
    logic closing;
    logic ended;
    logic [11:0] slot;
    logic at_trailer;
    logic fill_pair;
    logic [9:0] word_count;
    logic [10:0] pad_state;

    logic port_word;
    logic advance;
    logic may_start;
    logic final_symbol;
    logic data_possible;
    logic emit_trailer;
    logic emit_pad;
    logic emit_data;
    logic emit;
    logic take_data;
    logic [5:0] kept;
    logic load;
    logic word_done;
    logic apply_close;
    logic frame_open_next;
    logic closing_next;
    logic room;
    logic [39:0] bits_next;
    logic [9:0] symbol_next;
    logic [9:0] pad_bits;
    logic [10:0] pad_next;

    assign port_word = port_valid & port_ready;
    assign advance = !symbol_valid | symbol_ready;

    // Choose the next symbol of the block
    assign may_start = (slot != '0) | !full[fill_pair];
    assign final_symbol = last_in_buffer & (count <= 6'd10);
    assign data_possible = (count >= 6'd10) | (last_in_buffer & (count != '0));
    assign emit_trailer = at_trailer;
    assign emit_pad = !at_trailer & ended & may_start;
    assign emit_data = !at_trailer & !ended & data_possible & may_start;
    assign emit = advance & (emit_trailer | emit_pad | emit_data);
    assign take_data = advance & emit_data;

    // Refill the bit buffer below one symbol, so the fill level stays even
    always_comb begin
        kept = count;
        if (take_data)
            kept = final_symbol ? 6'd0 : count - 6'd10;
    end

    assign load = (queue_count != '0) & !last_in_buffer & !ended & (kept < 6'd10);

    // Count a word when its last bit leaves, the word ends being at the fill level and 32 bits below it
    assign word_done = take_data & ((count <= 6'd10) | (count >= 6'd33));

    // Close on request only after every accepted word is in the bit buffer
    assign apply_close = closing & (queue_count == '0) & !port_word & !in_tready & (count < 6'd10);

    // Track the frame on the accepting side
    always_comb begin
        frame_open_next = frame_open;
        if (port_word)
            frame_open_next = !port_last;
        if (apply_close)
            frame_open_next = 1'b0;
    end

    assign closing_next = frame_open_next & (closing | !accept);

    // Leave room for the word in the port register and one more transfer
    assign room = (3'(queue_count) + 3'(port_word) + 3'(in_tready)) <= 3'(load) + 3'd1;

    // Shift out a symbol and place the next word at the fill level
    always_comb begin
        bits_next = bits;
        if (take_data)
            bits_next = {10'd0, bits[39:10]};
        if (load) begin
            case (kept[3:1])
                3'd0: bits_next[31:0] = head_data;
                3'd1: bits_next[33:2] = head_data;
                3'd2: bits_next[35:4] = head_data;
                3'd3: bits_next[37:6] = head_data;
                default: bits_next[39:8] = head_data;
            endcase
        end
    end

    // Run the pad pattern ten bits ahead
    always_comb begin
        pad_next = pad_state;
        for (int j = 0; j < 10; j++) begin
            pad_bits[j] = pad_next[10] ^ pad_next[8];
            pad_next = {pad_next[9:0], pad_bits[j]};
        end
    end

    // Select data, pad or trailer
    always_comb begin
        symbol_next = bits[9:0];
        if (at_trailer)
            symbol_next = ended ? word_count : NO_FRAME_END;
        else if (ended)
            symbol_next = pad_bits;
    end

    // Count an open tready as busy, since a word can still transfer at this edge
    assign busy = frame_open | closing | ended | last_in_buffer | (count != '0) | (queue_count != '0)
                | port_word | in_tready | (slot != '0) | symbol_valid;

    // Sample the port
    always_ff @(posedge clk) begin
        if (reset) begin
            port_data <= '0;
            port_last <= 1'b0;
            port_valid <= 1'b0;
            port_ready <= 1'b0;
            in_tready <= 1'b0;
        end else begin
            port_data <= in_tdata;
            port_last <= in_tlast;
            port_valid <= in_tvalid;
            port_ready <= in_tready;
            in_tready <= ready_ok & accept & !closing_next & room;
        end
    end

    // Queue words behind the port register
    always_ff @(posedge clk) begin
        if (reset) begin
            head_data <= '0;
            head_last <= 1'b0;
            tail_data <= '0;
            tail_last <= 1'b0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + 2'(port_word) - 2'(load);
            if (load) begin
                head_data <= tail_data;
                head_last <= tail_last;
            end
            if (port_word) begin
                if (queue_count == 2'(load)) begin
                    head_data <= port_data;
                    head_last <= port_last;
                end else begin
                    tail_data <= port_data;
                    tail_last <= port_last;
                end
            end
        end
    end

    // Pack bits and track the frame
    always_ff @(posedge clk) begin
        if (reset) begin
            bits <= '0;
            count <= '0;
            last_in_buffer <= 1'b0;
            frame_open <= 1'b0;
            closing <= 1'b0;
        end else begin
            bits <= bits_next;
            count <= kept + (load ? 6'd32 : 6'd0);
            frame_open <= frame_open_next;
            closing <= closing_next;
            if (take_data & final_symbol)
                last_in_buffer <= 1'b0;
            if (load & head_last)
                last_in_buffer <= 1'b1;
            if (apply_close & (count != '0))
                last_in_buffer <= 1'b1;
        end
    end

    // Fill the block slots, then the trailer
    always_ff @(posedge clk) begin
        if (reset) begin
            symbol <= '0;
            symbol_valid <= 1'b0;
            slot <= '0;
            at_trailer <= 1'b0;
            fill_pair <= 1'b0;
            ended <= 1'b0;
            word_count <= '0;
            pad_state <= SEED;
        end else begin
            if (emit) begin
                symbol <= symbol_next;
                symbol_valid <= 1'b1;
            end else if (symbol_ready) begin
                symbol_valid <= 1'b0;
            end

            if (emit & at_trailer) begin
                slot <= '0;
                at_trailer <= 1'b0;
                fill_pair <= !fill_pair;
            end else if (emit) begin
                slot <= slot + 12'd1;
                at_trailer <= slot == LAST_PAYLOAD_SLOT;
            end

            if (emit & at_trailer)
                word_count <= '0;
            else if (word_done)
                word_count <= word_count + 10'd1;

            // Carry a close that meets the trailer into a block of padding, whose trailer of 0 ends the frame
            // The encoder always takes the trailer at once, so a close never waits at the trailer.
            if (emit & at_trailer)
                ended <= apply_close & (count == '0);
            else if ((take_data & final_symbol) | (apply_close & (count == '0)))
                ended <= 1'b1;

            if (!ended)
                pad_state <= SEED;
            else if (emit & emit_pad)
                pad_state <= pad_next;
        end
    end

    // Check for queue overflow and a close outside the frame's data
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(port_word & (queue_count == 2'd2) & !load));
            assert (!apply_close | (!last_in_buffer & !ended));
            assert ((count <= 6'd40) & !count[0]);
            assert (!at_trailer | emit);
        end
    end

endmodule

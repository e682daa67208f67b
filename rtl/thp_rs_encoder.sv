// RS(544,514) encoder

module thp_rs_encoder (
    input  logic clk,
    input  logic reset,
    input  logic [9:0] symbol,
    input  logic symbol_valid,
    output logic symbol_ready,
    output logic [9:0] code_symbol,
    output logic code_valid,
    output logic busy
);

    localparam int DATA_SYMBOLS = 514;
    localparam int CODE_SYMBOLS = 544;
    localparam int PARITY_SYMBOLS = CODE_SYMBOLS - DATA_SYMBOLS;

    // Multiply in GF(2^10) modulo x^10 + x^3 + 1
    function automatic logic [9:0] multiply(input logic [9:0] a, input logic [9:0] b);
        logic [9:0] product;
        logic [9:0] term;
        product = '0;
        term = a;
        for (int i = 0; i < 10; i++) begin
            if (b[i])
                product = product ^ term;
            term = {term[8:0], 1'b0} ^ (term[9] ? 10'h009 : 10'h000);
        end
        return product;
    endfunction

    // Expand g(x) = (x + alpha^0) ... (x + alpha^29), low coefficients g_0 to g_29
    function automatic logic [10*PARITY_SYMBOLS-1:0] generator();
        logic [10*(PARITY_SYMBOLS+1)-1:0] coefficient;
        logic [9:0] root;
        coefficient = '0;
        coefficient[9:0] = 10'd1;
        root = 10'd1;
        for (int i = 0; i < PARITY_SYMBOLS; i++) begin
            for (int k = PARITY_SYMBOLS; k > 0; k--)
                coefficient[10*k +: 10] = coefficient[10*(k-1) +: 10] ^ multiply(coefficient[10*k +: 10], root);
            coefficient[9:0] = multiply(coefficient[9:0], root);
            root = multiply(root, 10'd2);
        end
        return coefficient[10*PARITY_SYMBOLS-1:0];
    endfunction

    localparam logic [10*PARITY_SYMBOLS-1:0] GENERATOR = generator();

    logic [10*PARITY_SYMBOLS-1:0] remainder;
    logic [9:0] position;
    logic parity_phase;
    logic accept_data;
    logic [9:0] feedback;
    logic [10*PARITY_SYMBOLS-1:0] remainder_next;
    logic [9:0] position_next;

    assign parity_phase = position >= 10'(DATA_SYMBOLS);
    assign accept_data = symbol_valid & symbol_ready;
    assign busy = (position != '0) | code_valid;

    // Form the division step, a plain shift during parity
    assign feedback = accept_data ? symbol ^ remainder[10*PARITY_SYMBOLS-1 -: 10] : '0;

    // Add the feedback times each generator coefficient
    always_comb begin
        remainder_next = {remainder[10*PARITY_SYMBOLS-11:0], 10'd0};
        for (int i = 0; i < PARITY_SYMBOLS; i++)
            remainder_next[10*i +: 10] = remainder_next[10*i +: 10] ^ multiply(feedback, GENERATOR[10*i +: 10]);
    end

    // Count codeword symbols
    always_comb begin
        position_next = position;
        if (accept_data | parity_phase)
            position_next = (position == 10'(CODE_SYMBOLS - 1)) ? '0 : position + 10'd1;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            remainder <= '0;
            position <= '0;
            symbol_ready <= 1'b1;
            code_symbol <= '0;
            code_valid <= 1'b0;
        end else begin
            position <= position_next;
            symbol_ready <= position_next < 10'(DATA_SYMBOLS);
            code_valid <= accept_data | parity_phase;

            // Pass data through, then shift the parity out highest degree first
            if (accept_data | parity_phase)
                remainder <= remainder_next;
            if (accept_data)
                code_symbol <= symbol;
            else if (parity_phase)
                code_symbol <= remainder[10*PARITY_SYMBOLS-1 -: 10];
        end
    end

    // Check that the parity shift clears the remainder for the next codeword
    always @(posedge clk) begin
        if (!reset) begin
            assert ((position != '0) | (remainder == '0));
        end
    end

endmodule

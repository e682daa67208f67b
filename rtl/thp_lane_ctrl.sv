// Lane control

module thp_lane_ctrl (
    input  logic clk,
    input  logic reset,
    input  logic [1:0] request,
    input  logic pending_valid,
    input  logic framer_busy,
    input  logic encoder_busy,
    input  logic interleaver_busy,
    input  logic data_ready,
    output logic tap_take,
    output logic gate_enable,
    output logic lane_reset,
    output logic [1:0] state,
    output logic [7:0] blocks_gray,
    output logic accept,
    output logic start_read,
    output logic block_start,
    output logic [1:0] block_mode,
    output logic block_data
);

    localparam logic [1:0] SLEEP = 2'd0;
    localparam logic [1:0] ACTIVE = 2'd1;
    localparam logic [1:0] TRAIN = 2'd2;

    localparam int BLOCK_SYMBOLS = 5440;
    localparam int LEAD = 32;

    // Symbol at the precoder input during the decision cycle
    localparam logic [12:0] DECISION = 13'(BLOCK_SYMBOLS - LEAD - 1);
    localparam logic [12:0] LAST_SYMBOL = 13'(BLOCK_SYMBOLS - 1);

    // Start a wake two symbols before the decision, so the lane clear lands first
    localparam logic [12:0] WAKE_SYMBOL = DECISION - 13'd2;

    // Close the gate once the quiet symbol has left the precoder
    localparam logic [12:0] CLOSE_SYMBOL = 13'd6;

    logic clear;
    logic [12:0] count;
    logic decided;
    logic next_active;
    logic [7:0] blocks;

    logic [1:0] requested;
    logic lane_empty;
    logic stay_active;
    logic [1:0] decision_state;
    logic decision_data;
    logic boundary;
    logic [1:0] state_next;
    logic [1:0] mode_next;
    logic [7:0] blocks_next;

    // Code 3 acts as SLEEP
    always_comb begin
        requested = SLEEP;
        if (request == ACTIVE)
            requested = ACTIVE;
        else if (request == TRAIN)
            requested = TRAIN;
    end

    // Decide the next block
    assign lane_empty = !framer_busy & !encoder_busy & !interleaver_busy;
    assign stay_active = (state == ACTIVE) & ((requested == ACTIVE) | !lane_empty);
    assign decision_state = stay_active ? ACTIVE : requested;
    assign decision_data = (decision_state == ACTIVE) & data_ready;

    assign boundary = gate_enable & (count == LAST_SYMBOL);
    assign state_next = boundary ? block_mode : state;
    assign mode_next = (gate_enable & (count == DECISION - 13'd1)) ? decision_state : block_mode;
    assign blocks_next = blocks + 8'd1;

    // Gate the take with the live pending flag, so a set that completes two edges before the decision symbol loads is taken
    assign tap_take = decided & next_active & pending_valid;
    assign lane_reset = reset | clear;

    // Sequence the lane
    always_ff @(posedge clk) begin
        if (reset) begin
            gate_enable <= 1'b0;
            clear <= 1'b0;
            count <= '0;
            decided <= 1'b0;
            start_read <= 1'b0;
            block_start <= 1'b0;
            block_mode <= SLEEP;
            block_data <= 1'b0;
            next_active <= 1'b0;
            state <= SLEEP;
            accept <= 1'b0;
            blocks <= '0;
            blocks_gray <= '0;
        end else begin
            clear <= 1'b0;
            // Stop accepting once the next block is decided to leave ACTIVE, so that block carries no data
            accept <= (state_next == ACTIVE) & (mode_next == ACTIVE) & (requested == ACTIVE);

            // Wake with a clear of the lane units
            if (!gate_enable) begin
                if (requested != SLEEP) begin
                    gate_enable <= 1'b1;
                    clear <= 1'b1;
                    count <= WAKE_SYMBOL;
                end
            end

            // Count only edges that pass the lane gate, so the count stays aligned with the mapper
            if (gate_enable) begin
                count <= boundary ? '0 : count + 13'd1;
                decided <= count == DECISION - 13'd1;
                start_read <= (count == DECISION - 13'd1) & decision_data;
                block_start <= count == LAST_SYMBOL - 13'd1;

                if (count == DECISION - 13'd1) begin
                    block_mode <= decision_state;
                    block_data <= decision_data;
                    next_active <= decision_state == ACTIVE;
                end

                if (boundary)
                    state <= block_mode;
                if (boundary & block_data) begin
                    blocks <= blocks_next;
                    blocks_gray <= blocks_next ^ (blocks_next >> 1);
                end

                if ((state == SLEEP) & (count == CLOSE_SYMBOL))
                    gate_enable <= 1'b0;
            end
        end
    end

    // Check that a take falls in the decision cycle and the gate closes only in SLEEP
    always @(posedge clk) begin
        if (!reset) begin
            assert (!tap_take | (count == DECISION));
            assert (gate_enable | (state == SLEEP));
        end
    end

endmodule

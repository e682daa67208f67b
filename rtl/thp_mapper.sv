// PAM-16 mapper

module thp_mapper (
    input  logic clk,
    input  logic reset,
    input  logic block_start,
    input  logic [1:0] block_mode,
    input  logic block_data,
    input  logic [19:0] pair,
    output logic take,
    output logic [3:0] map_level,
    output logic [1:0] map_mode
);

    localparam logic [1:0] QUIET = 2'd0;
    localparam logic [1:0] ACTIVE = 2'd1;
    localparam logic [1:0] TRAIN = 2'd2;
    localparam logic [10:0] SEED = 11'h7ff;

    logic data;
    logic [2:0] phase;
    logic [10:0] pattern;

    logic [1:0] mode_now;
    logic data_now;
    logic [2:0] phase_now;
    logic [2:0] phase_next;
    logic [10:0] pattern_now;
    logic [3:0] pattern_bits;
    logic [10:0] pattern_after_one;
    logic [10:0] pattern_after_four;
    logic [3:0] group;
    logic [3:0] level;

    // Restart the block at a boundary
    assign mode_now = block_start ? block_mode : map_mode;
    assign data_now = block_start ? block_data : data;
    assign phase_now = block_start ? 3'd0 : phase;
    assign pattern_now = block_start ? SEED : pattern;
    assign phase_next = (data_now & (phase_now != 3'd4)) ? phase_now + 3'd1 : 3'd0;

    // Step the pattern one and four bits ahead
    always_comb begin
        pattern_after_four = pattern_now;
        for (int j = 0; j < 4; j++) begin
            pattern_bits[j] = pattern_after_four[10] ^ pattern_after_four[8];
            pattern_after_four = {pattern_after_four[9:0], pattern_bits[j]};
        end
    end

    assign pattern_after_one = {pattern_now[9:0], pattern_bits[0]};

    // Pick the four-bit group, two RS symbols last five cycles
    always_comb begin
        case (phase_now)
            3'd0: group = pair[3:0];
            3'd1: group = pair[7:4];
            3'd2: group = pair[11:8];
            3'd3: group = pair[15:12];
            default: group = pair[19:16];
        endcase
        if (!data_now)
            group = pattern_bits;
    end

    // Decode Gray to the level index
    always_comb begin
        level = '0;
        if (mode_now == ACTIVE) begin
            level[3] = group[3];
            level[2] = group[3] ^ group[2];
            level[1] = group[3] ^ group[2] ^ group[1];
            level[0] = group[3] ^ group[2] ^ group[1] ^ group[0];
        end else if (mode_now == TRAIN) begin
            level = {4{pattern_bits[0]}};
        end
    end

    // Load the precoder input, and release the pair in the cycle that maps its last group
    always_ff @(posedge clk) begin
        if (reset) begin
            map_level <= '0;
            map_mode <= QUIET;
            data <= 1'b0;
            phase <= '0;
            pattern <= SEED;
            take <= 1'b0;
        end else begin
            map_level <= level;
            map_mode <= mode_now;
            data <= data_now;
            phase <= phase_next;
            pattern <= (mode_now == TRAIN) ? pattern_after_one : pattern_after_four;
            take <= data_now & (phase_next == 3'd4);
        end
    end

    // Check that data comes only in ACTIVE blocks
    always @(posedge clk) begin
        if (!reset) begin
            assert (!block_start | !block_data | (block_mode == ACTIVE));
        end
    end

endmodule

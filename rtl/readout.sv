// -----------------------------------------------------------------------------
// readout.sv
// Lane buffers, RMS square root and stream output
// -----------------------------------------------------------------------------
module readout #(
    parameter int LANES = 2
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Lane readout words
    input  logic [LANES-1:0]    rd_valid,
    input  logic [64*LANES-1:0] rd_word,
    input  logic [8*LANES-1:0]  rd_bin,
    input  logic [LANES-1:0]    rd_last,
    output logic [LANES-1:0]    rd_release,

    // Reading stream
    output logic [63:0]         stream_tdata,
    output logic                stream_tvalid,
    input  logic                stream_tready,
    output logic                stream_tlast,
    output logic                stream_tid,
    output logic [7:0]          stream_tuser
);

    localparam int DEPTH      = 8;
    localparam int INDEX_BITS = 3;
    localparam int LANE_BITS  = (LANES > 1) ? $clog2(LANES) : 1;

    typedef logic [INDEX_BITS:0]  pointer_t;
    typedef logic [LANE_BITS-1:0] lane_t;

    // -------------------------------------------------------------------------
    // Clock gate
    // -------------------------------------------------------------------------

    logic gated_clk;
    logic active;
    logic occupied;
    logic output_busy;

    // The gate opens combinationally on an arriving word, because the word is
    // written on the same edge. Everything after that is covered by the
    // registered activity flag.
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active | (|rd_valid)),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= (|rd_valid) | occupied | output_busy | (|rd_release);
        end
    end

    // -------------------------------------------------------------------------
    // Lane buffers
    // -------------------------------------------------------------------------

    // An entry takes the lane word without its power code, and the square
    // root later writes the RMS reading into bits 63:48
    logic [63:0] buffer_word [LANES-1:0][DEPTH-1:0];
    logic [7:0]  buffer_bin  [LANES-1:0][DEPTH-1:0];
    logic        buffer_last [LANES-1:0][DEPTH-1:0];

    // Pointers in order: written, root written back, read
    pointer_t write_pointer [LANES-1:0];
    pointer_t done_pointer  [LANES-1:0];
    pointer_t read_pointer  [LANES-1:0];

    logic [LANES-1:0] read_waiting;
    logic             pop_valid;
    lane_t            pop_lane;
    logic [LANES-1:0] lane_occupied;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_waiting[lane]  = read_pointer[lane] != done_pointer[lane];
            lane_occupied[lane] = read_pointer[lane] != write_pointer[lane];
        end
    end

    assign occupied = |lane_occupied;

    // -------------------------------------------------------------------------
    // Root issue and normalization
    // -------------------------------------------------------------------------

    // The power code of each arriving word waits here for the shared root.
    // A lane sends at most one word in four cycles, and the root takes one
    // code a cycle, so a waiting code is always taken before the next.
    logic [LANES-1:0]      code_waiting;
    logic [15:0]           code_value [LANES-1:0];
    logic [INDEX_BITS-1:0] code_index [LANES-1:0];

    logic  issue_valid;
    lane_t issue_lane;
    lane_t issue_last_lane;

    // Round robin over lanes with a waiting code: the lowest lane above the
    // last one taken, else the lowest
    always_comb begin
        issue_valid = 1'b0;
        issue_lane  = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (code_waiting[lane]) begin
                issue_valid = 1'b1;
                issue_lane  = lane_t'(lane);
            end
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (code_waiting[lane] && lane > int'(issue_last_lane)) begin
                issue_lane = lane_t'(lane);
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            code_waiting    <= '0;
            issue_last_lane <= '0;
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (rd_valid[lane]) begin
                    code_waiting[lane] <= 1'b1;
                end else if (issue_valid && issue_lane == lane_t'(lane)) begin
                    code_waiting[lane] <= 1'b0;
                end
            end
            if (issue_valid) begin
                issue_last_lane <= issue_lane;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rd_valid[lane]) begin
                code_value[lane] <= rd_word[64*lane+48 +: 16];
                code_index[lane] <= write_pointer[lane][INDEX_BITS-1:0];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rd_valid[lane] && rst_n) begin
                assert (!code_waiting[lane] || (issue_valid && issue_lane == lane_t'(lane)));
            end
        end
    end

    logic [15:0] issue_code;
    logic [3:0]  issue_exponent;
    logic [11:0] issue_mantissa;

    assign issue_code     = code_value[issue_lane];
    assign issue_exponent = issue_code[15:12];
    assign issue_mantissa = issue_code[11:0];

    // The mantissa is shifted up by whole bit pairs until its top pair is
    // non-zero, so every root starts from a value of 1,024 or more
    logic [2:0]  zero_pairs;
    logic [11:0] normal_mantissa;
    logic [5:0]  root_scale;

    always_comb begin
        zero_pairs = 3'd5;
        for (int pair = 0; pair < 6; pair++) begin
            if (issue_mantissa[2*pair+1 -: 2] != 2'b00) begin
                zero_pairs = 3'(5 - pair);
            end
        end
    end

    assign normal_mantissa = issue_mantissa << (2 * zero_pairs);
    assign root_scale      = 6'(issue_exponent) + 6'd1 - 6'(zero_pairs);

    // The first root step takes the top pair, which is non-zero unless the
    // mantissa is zero, and then the whole root stays zero
    logic       first_root;
    logic [1:0] first_remainder;

    assign first_root      = normal_mantissa[11:10] != 2'b00;
    assign first_remainder = normal_mantissa[11:10] - 2'(first_root);

    // -------------------------------------------------------------------------
    // Square root steps
    // -------------------------------------------------------------------------

    // Step k takes the root from k - 1 to k bits. The pipeline is registered
    // after the marked steps, and the last step feeds the write-back.
    localparam int          ROOT_STEPS = 17;
    localparam int          PAIRS      = 6;
    localparam logic [17:1] REGISTERED = 17'b0_1111_1101_0100_1001;

    // A root scale k gives floor(2^k * sqrt(m)), taken as the root of
    // m * 2^22 shifted right by 11 - k. A scale of 12 or more is always above
    // the 16-bit range.
    for (genvar k = 1; k <= ROOT_STEPS; k++) begin : g_step
        logic                  valid;
        lane_t                 lane;
        logic [INDEX_BITS-1:0] index;
        logic [3:0]            shift;
        logic                  saturate;
        logic [k-1:0]          root;

        logic                  next_valid;
        lane_t                 next_lane;
        logic [INDEX_BITS-1:0] next_index;
        logic [3:0]            next_shift;
        logic                  next_saturate;
        logic [k-1:0]          next_root;

        if (k == 1) begin : g_issue
            assign next_valid    = issue_valid;
            assign next_lane     = issue_lane;
            assign next_index    = code_index[issue_lane];
            assign next_shift    = 4'(6'd11 - root_scale);
            assign next_saturate = !root_scale[5] && (root_scale >= 6'd12);
            assign next_root     = first_root;
        end else begin : g_root
            logic [1:0]   pair;
            logic [k+1:0] shifted;
            logic [k:0]   trial;
            logic         below;

            assign next_valid    = g_step[k-1].valid;
            assign next_lane     = g_step[k-1].lane;
            assign next_index    = g_step[k-1].index;
            assign next_shift    = g_step[k-1].shift;
            assign next_saturate = g_step[k-1].saturate;

            // Pairs below the mantissa are zero
            if (k <= PAIRS) begin : g_pair
                assign pair = g_step[k-1].g_pairs.pairs[2*(PAIRS-k+1)-1 -: 2];
            end else begin : g_zero
                assign pair = 2'b00;
            end

            assign shifted   = {g_step[k-1].g_remainder.remainder, pair};
            assign trial     = {g_step[k-1].root, 2'b01};
            assign below     = shifted < {1'b0, trial};
            assign next_root = {g_step[k-1].root, !below};
        end

        // Mantissa pairs still to come
        if (k < PAIRS) begin : g_pairs
            logic [2*(PAIRS-k)-1:0] next_pairs;
            logic [2*(PAIRS-k)-1:0] pairs;

            if (k == 1) begin : g_first
                assign next_pairs = normal_mantissa[9:0];
            end else begin : g_next
                assign next_pairs = g_step[k-1].g_pairs.pairs[2*(PAIRS-k)-1:0];
            end

            if (REGISTERED[k]) begin : g_register
                always_ff @(posedge gated_clk) begin
                    pairs <= next_pairs;
                end
            end else begin : g_wire
                assign pairs = next_pairs;
            end
        end

        // The last remainder is not needed
        if (k < ROOT_STEPS) begin : g_remainder
            logic [k:0] next_remainder;
            logic [k:0] remainder;

            if (k == 1) begin : g_first
                assign next_remainder = first_remainder;
            end else begin : g_next
                assign next_remainder = g_root.below ? g_root.shifted[k:0] : g_root.shifted[k:0] - g_root.trial;
            end

            if (REGISTERED[k]) begin : g_register
                always_ff @(posedge gated_clk) begin
                    remainder <= next_remainder;
                end
            end else begin : g_wire
                assign remainder = next_remainder;
            end
        end

        if (REGISTERED[k]) begin : g_register
            always_ff @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                end else begin
                    valid <= next_valid;
                end
            end

            always_ff @(posedge gated_clk) begin
                lane     <= next_lane;
                index    <= next_index;
                shift    <= next_shift;
                saturate <= next_saturate;
                root     <= next_root;
            end
        end else begin : g_wire
            assign valid    = next_valid;
            assign lane     = next_lane;
            assign index    = next_index;
            assign shift    = next_shift;
            assign saturate = next_saturate;
            assign root     = next_root;
        end
    end

    // Scale and rounding
    logic                  writeback_valid;
    lane_t                 writeback_lane;
    logic [INDEX_BITS-1:0] writeback_index;
    logic [16:0]           scaled_root;
    logic [15:0]           rms;

    assign writeback_valid = g_step[ROOT_STEPS].valid;
    assign writeback_lane  = g_step[ROOT_STEPS].lane;
    assign writeback_index = g_step[ROOT_STEPS].index;
    assign scaled_root     = g_step[ROOT_STEPS].root >> g_step[ROOT_STEPS].shift;

    // Half up: floor((r + 1) / 2) is r / 2 plus the bit shifted out
    always_comb begin
        if (g_step[ROOT_STEPS].saturate) begin
            rms = 16'hFFFF;
        end else begin
            rms = scaled_root[16:1] + 16'(scaled_root[0]);
        end
    end

    // -------------------------------------------------------------------------
    // Buffer writes and pointers
    // -------------------------------------------------------------------------

    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (rd_valid[lane] && write_pointer[lane][INDEX_BITS-1:0] == INDEX_BITS'(entry)) begin
                    buffer_word[lane][entry][47:0] <= rd_word[64*lane +: 48];
                    buffer_bin[lane][entry]        <= rd_bin[8*lane +: 8];
                    buffer_last[lane][entry]       <= rd_last[lane];
                end
                if (writeback_valid && writeback_lane == lane_t'(lane) && writeback_index == INDEX_BITS'(entry)) begin
                    buffer_word[lane][entry][63:48] <= rms;
                end
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int lane = 0; lane < LANES; lane++) begin
                write_pointer[lane] <= '0;
                done_pointer[lane]  <= '0;
                read_pointer[lane]  <= '0;
            end
        end else begin
            for (int lane = 0; lane < LANES; lane++) begin
                if (rd_valid[lane]) begin
                    write_pointer[lane] <= write_pointer[lane] + 1'b1;
                end
                if (writeback_valid && writeback_lane == lane_t'(lane)) begin
                    done_pointer[lane] <= done_pointer[lane] + 1'b1;
                end
                if (pop_valid && pop_lane == lane_t'(lane)) begin
                    read_pointer[lane] <= read_pointer[lane] + 1'b1;
                end
            end
        end
    end

    // A lane writes only with a credit in hand, so a full buffer never
    // takes another word
    always_ff @(posedge gated_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            if (rd_valid[lane] && rst_n) begin
                assert ((write_pointer[lane] ^ read_pointer[lane]) != pointer_t'(DEPTH));
            end
        end
    end

    // -------------------------------------------------------------------------
    // Output selection
    // -------------------------------------------------------------------------

    lane_t read_last_lane;
    logic  output_load;
    logic  pop_waiting;

    // The output register holds its word until it is taken, so stream_tready
    // only enables the load and the pop that feeds it
    assign output_load = !stream_tvalid || stream_tready;
    assign output_busy = stream_tvalid;

    // Round robin over lanes with finished words
    always_comb begin
        pop_waiting = 1'b0;
        pop_lane    = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (read_waiting[lane]) begin
                pop_waiting = 1'b1;
                pop_lane    = lane_t'(lane);
            end
        end
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (read_waiting[lane] && lane > int'(read_last_lane)) begin
                pop_lane = lane_t'(lane);
            end
        end
    end

    assign pop_valid = pop_waiting && output_load;

    logic [INDEX_BITS-1:0] pop_index;

    assign pop_index = read_pointer[pop_lane][INDEX_BITS-1:0];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_last_lane <= '0;
            rd_release     <= '0;
        end else begin
            if (pop_valid) begin
                read_last_lane <= pop_lane;
            end
            for (int lane = 0; lane < LANES; lane++) begin
                rd_release[lane] <= pop_valid && pop_lane == lane_t'(lane);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_tvalid <= 1'b0;
        end else if (output_load) begin
            stream_tvalid <= pop_waiting;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_tdata <= '0;
            stream_tuser <= '0;
            stream_tlast <= 1'b0;
            stream_tid   <= 1'b0;
        end else if (pop_valid) begin
            stream_tdata <= buffer_word[pop_lane][pop_index];
            stream_tuser <= buffer_bin[pop_lane][pop_index];
            stream_tlast <= buffer_last[pop_lane][pop_index];
            stream_tid   <= 1'(pop_lane);
        end
    end

endmodule

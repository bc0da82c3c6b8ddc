module sbf_broadcast (
    input  logic             clk,
    input  logic             rst,
    input  logic             sample_valid,
    input  logic [2:0]       sample_antenna,
    input  logic [23:0]      sample_iq,
    input  logic             cfg_valid,
    input  logic [7:0]       cfg_mask,
    input  logic [8:0]       cfg_addr,
    input  logic [31:0]      cfg_data,
    input  logic [3:0]       tim_symbol,
    input  logic             tim_swap,
    output logic [3:0]       column_in_valid,
    output logic [3:0][2:0]  column_in_antenna,
    output logic [3:0][23:0] column_in_iq,
    output logic [3:0]       column_cfg_valid,
    output logic [3:0][7:0]  column_cfg_mask,
    output logic [3:0][8:0]  column_cfg_addr,
    output logic [3:0][31:0] column_cfg_data,
    output logic [3:0][3:0]  column_tim_symbol,
    output logic [3:0]       column_tim_swap
);

    logic        launch_valid;
    logic [2:0]  launch_antenna;
    logic [23:0] launch_iq;

    logic        spine_in_valid;
    logic [2:0]  spine_in_antenna;
    logic [23:0] spine_in_iq;
    logic        spine_cfg_valid;
    logic [7:0]  spine_cfg_mask;
    logic [8:0]  spine_cfg_addr;
    logic [31:0] spine_cfg_data;
    logic [3:0]  spine_tim_symbol;
    logic        spine_tim_swap;

    // launch, level with the timing generator's strobe register
    always_ff @(posedge clk) begin
        if (rst) begin
            launch_valid <= 1'b0;
        end else begin
            launch_valid <= sample_valid;
        end
    end

    always_ff @(posedge clk) begin
        launch_antenna <= sample_antenna;
        launch_iq <= sample_iq;
    end

    // spine, one register shared by the four columns
    always_ff @(posedge clk) begin
        if (rst) begin
            spine_in_valid <= 1'b0;
            spine_cfg_valid <= 1'b0;
            spine_tim_symbol <= 4'd0;
            spine_tim_swap <= 1'b0;
        end else begin
            spine_in_valid <= launch_valid;
            spine_cfg_valid <= cfg_valid;
            spine_tim_symbol <= tim_symbol;
            spine_tim_swap <= tim_swap;
        end
    end

    always_ff @(posedge clk) begin
        spine_in_antenna <= launch_antenna;
        spine_in_iq <= launch_iq;
        spine_cfg_mask <= cfg_mask;
        spine_cfg_addr <= cfg_addr;
        spine_cfg_data <= cfg_data;
    end

    // The column registers are identical copies and are kept apart on purpose, because each
    // copy is placed at its own column and drives the two partitions there.
    for (genvar c = 0; c < 4; c++) begin : g_column
        (* keep *)
        always_ff @(posedge clk) begin
            if (rst) begin
                column_in_valid[c] <= 1'b0;
                column_cfg_valid[c] <= 1'b0;
                column_tim_symbol[c] <= 4'd0;
                column_tim_swap[c] <= 1'b0;
            end else begin
                column_in_valid[c] <= spine_in_valid;
                column_cfg_valid[c] <= spine_cfg_valid;
                column_tim_symbol[c] <= spine_tim_symbol;
                column_tim_swap[c] <= spine_tim_swap;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            column_in_antenna[c] <= spine_in_antenna;
            column_in_iq[c] <= spine_in_iq;
            column_cfg_mask[c] <= spine_cfg_mask;
            column_cfg_addr[c] <= spine_cfg_addr;
            column_cfg_data[c] <= spine_cfg_data;
        end
    end

endmodule

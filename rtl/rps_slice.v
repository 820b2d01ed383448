module rps_slice #(
    parameter PULL_QUEUE_DEPTH = 40
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         arr_valid,
    output wire         arr_ready,
    input  wire [63:0]  arr_data,
    output wire         pull_valid,
    input  wire         pull_ready,
    output wire [47:0]  pull_data,
    input  wire         cfg_lag_enable,
    input  wire [7:0]   cfg_lag_threshold,
    input  wire [2:0]   cfg_lag_weight,
    input  wire [15:0]  cfg_readmit_interval,
    input  wire [127:0] cfg_entropy_enable,
    input  wire         cfg_diag_valid,
    input  wire [6:0]   cfg_diag_entropy,
    input  wire [2:0]   cfg_stat_select,
    output wire [31:0]  stat_data,
    output wire         stat_ready,
    output wire         stat_diag_valid,
    output wire [63:0]  stat_diag_data
);

    // depth range
    // an elaboration $error is only a warning in Verilator, which -Wno-fatal lets through, so the branch
    // also drives an input port, which Verilator refuses with an error
    generate
        if (PULL_QUEUE_DEPTH < 16 || PULL_QUEUE_DEPTH > 40) begin : depth_range
            $error("rps_slice: PULL_QUEUE_DEPTH must lie within 16 to 40");
            assign scan_en = 1'b0;
        end
    endgenerate

    // the flow stitches the chains
    assign scan_out = 2'b00;

    // slice reset
    reg slice_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= rst_n;
    end

    // configuration stage
    // the top's configuration fan-out crosses the whole die, so every setting is registered here once
    // before it reaches the picker and lag unit
    reg         lag_enable;
    reg [7:0]   lag_threshold;
    reg [2:0]   lag_weight;
    reg [15:0]  readmit_interval;
    reg [127:0] entropy_enable;

    always @(posedge clk) begin
        lag_enable <= cfg_lag_enable;
        lag_threshold <= cfg_lag_threshold;
        lag_weight <= cfg_lag_weight;
        readmit_interval <= cfg_readmit_interval;
        entropy_enable <= cfg_entropy_enable;
    end

    wire         clear_enable;
    wire [6:0]   clear_row;
    wire         ready;
    wire         admit;
    wire         token;
    wire [6:0]   token_entropy;

    wire         head_valid;
    wire [63:0]  head_data;
    wire         input_ready;

    wire         w3_valid;
    wire         w3_token;
    wire [10:0]  w3_source;
    wire [6:0]   w3_entropy;
    wire [13:0]  w3_length;
    wire [23:0]  w3_base;
    wire [5:0]   w3_advance;
    wire         w3_pull;
    wire         w3_duplicate;
    wire         w3_beyond;
    wire         w3_sampled;
    wire [23:0]  w3_offset;
    wire [6:0]   w3_lead;

    wire         flag_write;
    wire [6:0]   flag_entropy;
    wire         flag_value;
    wire [6:0]   pick;
    wire [127:0] lagging;
    wire         pull_sent;

    wire         table_a_valid;
    wire         table_a_update;
    wire [31:0]  table_a_entry;
    wire         table_b_valid;
    wire         table_b_update;
    wire [31:0]  table_b_entry;

    // arrival input
    rps_skid_buffer #(
        .WIDTH(64)
    ) u_input (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .in_valid(arr_valid & ready),
        .in_ready(input_ready),
        .in_data(arr_data),
        .out_valid(head_valid),
        .out_ready(admit),
        .out_data(head_data)
    );

    assign arr_ready = input_ready & ready;

    // control
    rps_slice_control #(
        .PULL_QUEUE_DEPTH(PULL_QUEUE_DEPTH)
    ) u_control (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .clear_enable(clear_enable),
        .clear_row(clear_row),
        .ready(ready),
        .arrival_valid(head_valid),
        .admit(admit),
        .token(token),
        .token_entropy(token_entropy),
        .cfg_diag_valid(cfg_diag_valid),
        .cfg_diag_entropy(cfg_diag_entropy),
        .arrival_taken(w3_valid),
        .arrival_duplicate(w3_duplicate),
        .arrival_beyond(w3_beyond),
        .pull_written(w3_pull),
        .pull_sent(pull_sent),
        .lagging(lagging),
        .table_a_valid(table_a_valid),
        .table_a_update(table_a_update),
        .table_a_entry(table_a_entry),
        .table_b_valid(table_b_valid),
        .table_b_update(table_b_update),
        .table_b_entry(table_b_entry),
        .cfg_stat_select(cfg_stat_select),
        .stat_data(stat_data),
        .stat_diag_valid(stat_diag_valid),
        .stat_diag_data(stat_diag_data)
    );

    assign stat_ready = ready;

    // window
    rps_window u_window (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .admit(admit),
        .arrival(head_data),
        .token(token),
        .token_entropy(token_entropy),
        .clear_enable(clear_enable),
        .clear_row(clear_row),
        .w3_valid(w3_valid),
        .w3_token(w3_token),
        .w3_source(w3_source),
        .w3_entropy(w3_entropy),
        .w3_length(w3_length),
        .w3_base(w3_base),
        .w3_advance(w3_advance),
        .w3_pull(w3_pull),
        .w3_duplicate(w3_duplicate),
        .w3_beyond(w3_beyond),
        .w3_sampled(w3_sampled),
        .w3_offset(w3_offset),
        .w3_lead(w3_lead)
    );

    // lag
    rps_lag u_lag (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .cfg_lag_threshold(lag_threshold),
        .cfg_lag_weight(lag_weight),
        .clear_enable(clear_enable & ~clear_row[6]),
        .clear_row(clear_row[5:0]),
        .w3_valid(w3_valid),
        .w3_token(w3_token),
        .w3_entropy(w3_entropy),
        .w3_length(w3_length),
        .w3_sampled(w3_sampled),
        .w3_offset(w3_offset),
        .w3_lead(w3_lead),
        .flag_write(flag_write),
        .flag_entropy(flag_entropy),
        .flag_value(flag_value),
        .result_valid(table_a_valid),
        .result_update(table_a_update),
        .result_entry(table_a_entry)
    );

    // picker
    rps_picker u_picker (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .cfg_lag_enable(lag_enable),
        .cfg_entropy_enable(entropy_enable),
        .cfg_readmit_interval(readmit_interval),
        .clear_enable(clear_enable & ~clear_row[6]),
        .clear_row(clear_row[5:0]),
        .flag_write(flag_write),
        .flag_entropy(flag_entropy),
        .flag_value(flag_value),
        .issue(w3_pull),
        .token(w3_token),
        .token_entropy(w3_entropy),
        .pick(pick),
        .lagging(lagging),
        .result_valid(table_b_valid),
        .result_update(table_b_update),
        .result_entry(table_b_entry)
    );

    // pull queue
    rps_pull_queue #(
        .DEPTH(PULL_QUEUE_DEPTH)
    ) u_pull_queue (
        .clk(clk),
        .rst_n(slice_rst_n),
        .scan_en(scan_en),
        .write_valid(w3_pull),
        .write_data({w3_advance, w3_base, pick, w3_source}),
        .pop(pull_sent),
        .pull_valid(pull_valid),
        .pull_ready(pull_ready),
        .pull_data(pull_data)
    );

endmodule

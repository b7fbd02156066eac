module drv_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        access_request,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [15:0] access_write_data,
    output logic        access_ack,
    output logic        access_ready,
    output logic        access_error,
    output logic [15:0] access_read_data,

    input  logic        frame_counted,
    input  logic        frame_aborted,
    input  logic        beat_dropped,
    input  logic [4:0]  status,

    output logic [9:0]  width,
    output logic [8:0]  height,
    output logic [7:0]  lr_threshold,
    output logic [2:0]  conf_shift,
    output logic [3:0]  grad_threshold,
    output logic [63:0] edge_h,
    output logic [63:0] edge_v
);

    localparam logic [7:0] ADDRESS_WIDTH = 8'h00;
    localparam logic [7:0] ADDRESS_HEIGHT = 8'h01;
    localparam logic [7:0] ADDRESS_LR_THRESHOLD = 8'h02;
    localparam logic [7:0] ADDRESS_CONF_SHIFT = 8'h03;
    localparam logic [7:0] ADDRESS_GRAD_THRESHOLD = 8'h04;
    localparam logic [7:0] ADDRESS_FRAMES = 8'h10;
    localparam logic [7:0] ADDRESS_MALFORMED = 8'h11;
    localparam logic [7:0] ADDRESS_DROPPED = 8'h12;
    localparam logic [7:0] ADDRESS_STATUS = 8'h13;

    // request crossing
    logic       request_sync;
    logic [4:0] ready_delay;
    logic       act;

    drv_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (access_request),
        .q     (request_sync)
    );

    // hold ready low for 16 cycles after reset, more than three ring_clk
    // periods, so that the node always sees a core reset and never raises a
    // request on a stale ready. the request synchronizer has refilled by then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_delay <= 5'd0;
        end else if (!ready_delay[4]) begin
            ready_delay <= ready_delay + 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_ready <= 1'b0;
        end else if (ready_delay[4] && !request_sync) begin
            access_ready <= 1'b1;
        end
    end

    assign act = access_ready && request_sync && !access_ack;

    // address decode
    logic         edge_select;
    logic [2:0]   edge_bank;
    logic [127:0] edge_values;
    logic [15:0]  frames;
    logic [15:0]  malformed;
    logic [15:0]  dropped;
    logic [15:0]  read_value;
    logic         fault;
    logic         write_enable;

    assign edge_select = access_address[7:3] == 5'b00001;
    assign edge_bank = access_address[2:0];

    always_comb begin
        read_value = 16'd0;
        fault = 1'b0;
        if (edge_select) begin
            read_value = edge_values[{edge_bank, 4'd0} +: 16];
        end else begin
            case (access_address)
                ADDRESS_WIDTH: begin
                    read_value = {6'd0, width};
                    fault = access_write && (access_write_data[9:0] == 10'd0 || access_write_data[9:0] > 10'd640);
                end
                ADDRESS_HEIGHT: begin
                    read_value = {7'd0, height};
                    fault = access_write && (access_write_data[8:0] == 9'd0 || access_write_data[8:0] > 9'd480);
                end
                ADDRESS_LR_THRESHOLD: read_value = {8'd0, lr_threshold};
                ADDRESS_CONF_SHIFT: read_value = {13'd0, conf_shift};
                ADDRESS_GRAD_THRESHOLD: read_value = {12'd0, grad_threshold};
                ADDRESS_FRAMES: read_value = frames;
                ADDRESS_MALFORMED: read_value = malformed;
                ADDRESS_DROPPED: read_value = dropped;
                ADDRESS_STATUS: begin
                    read_value = {11'd0, status};
                    fault = access_write;
                end
                default: fault = 1'b1;
            endcase
        end
    end

    assign write_enable = act && access_write && !fault;

    // acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_ack <= 1'b0;
        end else if (act) begin
            access_ack <= 1'b1;
        end else if (!request_sync) begin
            access_ack <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_error <= 1'b0;
            access_read_data <= '0;
        end else if (act) begin
            access_error <= fault;
            access_read_data <= read_value;
        end
    end

    // settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            width <= 10'd640;
            height <= 9'd480;
            lr_threshold <= 8'd1;
            conf_shift <= 3'd2;
            grad_threshold <= 4'd2;
        end else if (write_enable) begin
            case (access_address)
                ADDRESS_WIDTH: width <= access_write_data[9:0];
                ADDRESS_HEIGHT: height <= access_write_data[8:0];
                ADDRESS_LR_THRESHOLD: lr_threshold <= access_write_data[7:0];
                ADDRESS_CONF_SHIFT: conf_shift <= access_write_data[2:0];
                ADDRESS_GRAD_THRESHOLD: grad_threshold <= access_write_data[3:0];
                default: ;
            endcase
        end
    end

    // edge tables, one gated bank per register
    for (genvar k = 0; k < 8; k++) begin : g_edge
        localparam logic [15:0] RESET_VALUE = k % 4 == 0 ? 16'h4321
                                            : k % 4 == 1 ? 16'h8765
                                            : k % 4 == 2 ? 16'hCBA9
                                            : 16'hFFED;

        logic        bank_write;
        logic        bank_clk;
        logic [15:0] bank_value;

        logic        bank_enable;

        assign bank_write = write_enable && edge_select && edge_bank == k;

        // the clock also runs in reset, so a reset that began before the
        // first clock edge still loads the table in simulation
        assign bank_enable = bank_write || !rst_n;

        drv_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_enable),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk or negedge rst_n) begin
            if (!rst_n) begin
                bank_value <= RESET_VALUE;
            end else begin
                bank_value <= access_write_data;
            end
        end

        assign edge_values[16*k +: 16] = bank_value;
    end

    assign edge_h = edge_values[63:0];
    assign edge_v = edge_values[127:64];

    // event counters
    logic clear_frames;
    logic clear_malformed;
    logic clear_dropped;

    assign clear_frames = write_enable && access_address == ADDRESS_FRAMES;
    assign clear_malformed = write_enable && access_address == ADDRESS_MALFORMED;
    assign clear_dropped = write_enable && access_address == ADDRESS_DROPPED;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frames <= '0;
        end else if (clear_frames) begin
            frames <= {15'd0, frame_counted};
        end else if (frame_counted && frames != 16'hFFFF) begin
            frames <= frames + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            malformed <= '0;
        end else if (clear_malformed) begin
            malformed <= {15'd0, frame_aborted};
        end else if (frame_aborted && malformed != 16'hFFFF) begin
            malformed <= malformed + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (clear_dropped) begin
            dropped <= {15'd0, beat_dropped};
        end else if (beat_dropped && dropped != 16'hFFFF) begin
            dropped <= dropped + 16'd1;
        end
    end

endmodule

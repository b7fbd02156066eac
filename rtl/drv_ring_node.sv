module drv_ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    output logic        access_request,
    output logic        access_write,
    output logic [7:0]  access_address,
    output logic [15:0] access_write_data,
    input  logic        access_ack,
    input  logic        access_ready,
    input  logic        access_error,
    input  logic [15:0] access_read_data
);

    typedef enum logic [2:0] {
        IDLE,
        START,
        REQUEST,
        RELEASE,
        CONFIRM,
        RESPOND,
        SEND
    } state_t;

    state_t state;

    // core handshake crossing
    logic ack_sync;
    logic ready_sync;

    drv_sync #(.WIDTH(2)) u_core_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     ({access_ack, access_ready}),
        .q     ({ack_sync, ready_sync})
    );

    // run tracking
    logic [2:0] run_count;
    logic       header;
    logic       local_header;
    logic       local_run;
    logic       taken_run;
    logic       lost_run;
    logic       response_shown;
    logic       loading;
    logic       lose;
    logic       local_byte;
    logic       take_byte;
    logic       forward;
    logic [7:0] forward_data;

    assign header = ring_in_valid && run_count == 3'd0;
    assign local_header = header && !ring_in_data[7] && ring_in_data[5:0] == 6'd0;
    assign lose = ring_in_valid && (loading || response_shown || lost_run);
    assign local_byte = local_header || (ring_in_valid && local_run && run_count < 3'd4);
    assign take_byte = ring_in_valid && !lose && (local_header ? state == IDLE : taken_run && run_count < 3'd4);
    assign forward = ring_in_valid && !lose && !local_byte;

    always_comb begin
        forward_data = ring_in_data;
        if (header && !ring_in_data[7]) begin
            forward_data[5:0] = ring_in_data[5:0] - 6'd1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            run_count <= 3'd0;
            local_run <= 1'b0;
            taken_run <= 1'b0;
            lost_run <= 1'b0;
        end else if (!ring_in_valid) begin
            run_count <= 3'd0;
            local_run <= 1'b0;
            taken_run <= 1'b0;
            lost_run <= 1'b0;
        end else begin
            if (run_count != 3'd4) begin
                run_count <= run_count + 3'd1;
            end
            if (header) begin
                local_run <= local_header;
                taken_run <= take_byte;
            end
            if (lose) begin
                lost_run <= 1'b1;
                taken_run <= 1'b0;
            end
        end
    end

    // holding registers, without reset so that an access the core has seen
    // still completes after a ring reset
    always_ff @(posedge ring_clk) begin
        if (take_byte) begin
            case (run_count)
                3'd0: access_write <= ring_in_data[7:6] == 2'd0;
                3'd1: access_address <= ring_in_data;
                3'd2: access_write_data[7:0] <= ring_in_data;
                default: access_write_data[15:8] <= ring_in_data;
            endcase
        end
    end

    // access sequence
    logic        request_taken;
    logic        send_start;
    logic [1:0]  send_index;
    logic        response_error;
    logic [15:0] response_data;

    assign request_taken = take_byte && run_count == 3'd3;
    assign send_start = state == RESPOND && !ring_out_valid && !ring_in_valid;
    assign loading = send_start || state == SEND;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            state <= IDLE;
            access_request <= 1'b0;
            send_index <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_taken) begin
                        state <= START;
                    end
                end
                START: begin
                    if (!ready_sync) begin
                        state <= RESPOND;
                    end else if (!ack_sync) begin
                        access_request <= 1'b1;
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (!ready_sync || ack_sync) begin
                        access_request <= 1'b0;
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (!ready_sync) begin
                        state <= RESPOND;
                    end else if (!ack_sync) begin
                        state <= CONFIRM;
                    end
                end
                CONFIRM: begin
                    state <= RESPOND;
                end
                RESPOND: begin
                    if (send_start) begin
                        send_index <= 2'd1;
                        state <= SEND;
                    end
                end
                default: begin
                    send_index <= send_index + 2'd1;
                    if (send_index == 2'd3) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // a core reset drops ack and ready together, but their synchronizers may
    // resolve a cycle apart. check ready once more in the cycle after ack is
    // seen low, so that a reset during the access always answers an error.
    always_ff @(posedge ring_clk) begin
        case (state)
            START: begin
                response_error <= 1'b1;
                response_data <= '0;
            end
            REQUEST: begin
                if (ack_sync) begin
                    response_error <= access_error || !ready_sync;
                    response_data <= access_error || access_write ? 16'd0 : access_read_data;
                end
            end
            RELEASE, CONFIRM: begin
                if (!ready_sync) begin
                    response_error <= 1'b1;
                    response_data <= '0;
                end
            end
            default: ;
        endcase
    end

    // output
    logic [7:0] response_byte;

    always_comb begin
        case (send_start ? 2'd0 : send_index)
            2'd0: response_byte = {1'b1, response_error, 6'd0};
            2'd1: response_byte = access_address;
            2'd2: response_byte = response_data[7:0];
            default: response_byte = response_data[15:8];
        endcase
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
            response_shown <= 1'b0;
        end else if (loading) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= response_byte;
            response_shown <= 1'b1;
        end else begin
            ring_out_valid <= forward;
            ring_out_data <= forward_data;
            response_shown <= 1'b0;
        end
    end

endmodule

module drv_validate (
    // verilator lint_off UNUSEDSIGNAL
    input  logic        clk,
    input  logic        rst_n,

    input  logic        pix_valid,
    input  logic [63:0] pix_data,
    input  logic [1:0]  pix_pass,
    input  logic [9:0]  pix_u,
    input  logic [8:0]  pix_v,
    input  logic [9:0]  pix_x,
    input  logic [8:0]  pix_y,
    input  logic        pix_sof,
    input  logic        pix_last,
    input  logic        pix_flag,
    input  logic [9:0]  frame_width,
    input  logic [8:0]  frame_height,

    input  logic [7:0]  lr_threshold,
    input  logic [2:0]  conf_shift,
    input  logic [63:0] edge_h,
    input  logic [63:0] edge_v,
    input  logic [3:0]  grad_threshold,

    output logic        rdisp_wr_en,
    output logic [9:0]  rdisp_wr_addr,
    output logic [7:0]  rdisp_wr_data,
    output logic        rdisp_rd_en,
    output logic [9:0]  rdisp_rd_addr,
    input  logic [7:0]  rdisp_rd_data,

    output logic        above_int_wr_en,
    output logic [9:0]  above_int_wr_addr,
    output logic [7:0]  above_int_wr_data,
    output logic        above_int_rd_en,
    output logic [9:0]  above_int_rd_addr,
    input  logic [7:0]  above_int_rd_data,

    output logic        above_disp_wr_en,
    output logic [9:0]  above_disp_wr_addr,
    output logic [7:0]  above_disp_wr_data,
    output logic        above_disp_rd_en,
    output logic [9:0]  above_disp_rd_addr,
    input  logic [7:0]  above_disp_rd_data,

    output logic        sweep0_wr_en,
    output logic [8:0]  sweep0_wr_addr,
    output logic [31:0] sweep0_wr_data,
    output logic        sweep0_rd_en,
    output logic [8:0]  sweep0_rd_addr,
    input  logic [31:0] sweep0_rd_data,

    output logic        sweep1_wr_en,
    output logic [8:0]  sweep1_wr_addr,
    output logic [31:0] sweep1_wr_data,
    output logic        sweep1_rd_en,
    output logic [8:0]  sweep1_rd_addr,
    input  logic [31:0] sweep1_rd_data,

    output logic        res_valid,
    output logic [63:0] res_data,
    output logic [3:0]  res_user,
    output logic        res_last,
    output logic        idle,

    output logic        acc_valid,
    output logic [8:0]  acc_segment,
    output logic [1:0]  acc_weight,
    output logic [7:0]  acc_disp,
    output logic [9:0]  acc_x,
    output logic [8:0]  acc_y,
    output logic        acc_gx_valid,
    output logic [4:0]  acc_gx,
    output logic        acc_gy_valid,
    output logic [4:0]  acc_gy
    // verilator lint_on UNUSEDSIGNAL
);

    localparam logic [1:0] CLASS_VALID = 2'd0;
    localparam logic [1:0] CLASS_OCCLUDED = 2'd1;
    localparam logic [1:0] CLASS_MISMATCHED = 2'd2;
    localparam logic [1:0] CLASS_BORDER = 2'd3;

    // input stage
    logic       in_valid;
    logic [7:0] in_dl;
    logic [9:0] write_pointer;

    assign in_valid = pix_valid && pix_pass == 2'd0;
    assign in_dl = pix_data[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (in_valid) begin
            write_pointer <= write_pointer + 10'd1;
        end
    end

    assign rdisp_wr_en = in_valid;
    assign rdisp_wr_addr = write_pointer;
    assign rdisp_wr_data = pix_data[15:8];

    // stage 1: memory reads and margin
    logic        valid1;
    logic        sof1;
    logic        last1;
    logic        flag1;
    logic        border1;
    logic [7:0]  dl1;
    logic [7:0]  intensity1;
    logic [11:0] cost1;
    logic [11:0] cost2;
    logic [8:0]  segment1;
    logic        first_row1;
    logic [9:0]  x1;
    logic [8:0]  y1;
    logic [9:0]  rdisp_address1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        sof1 <= pix_sof;
        last1 <= pix_last;
        flag1 <= pix_flag;
        border1 <= {2'b00, in_dl} > pix_x;
        dl1 <= in_dl;
        intensity1 <= pix_data[23:16];
        cost1 <= pix_data[35:24];
        cost2 <= pix_data[47:36];
        segment1 <= pix_data[56:48];
        first_row1 <= pix_y == 9'd0;
        x1 <= pix_x;
        y1 <= pix_y;
        rdisp_address1 <= write_pointer - {2'b00, in_dl};
    end

    assign rdisp_rd_en = valid1 && !border1;
    assign rdisp_rd_addr = rdisp_address1;

    assign above_int_rd_en = valid1 && !first_row1;
    assign above_int_rd_addr = x1;
    assign above_disp_rd_en = valid1 && !first_row1;
    assign above_disp_rd_addr = x1;
    assign sweep0_rd_en = valid1 && !first_row1 && !x1[0];
    assign sweep0_rd_addr = x1[9:1];
    assign sweep1_rd_en = valid1 && !first_row1 && x1[0];
    assign sweep1_rd_addr = x1[9:1];

    logic [11:0] margin1;

    assign margin1 = cost2 > cost1 ? cost2 - cost1 : 12'd0;

    // stage 2: confidence
    logic        valid2;
    logic        sof2;
    logic        last2;
    logic        flag2;
    logic        border2;
    logic [7:0]  dl2;
    logic [7:0]  intensity2;
    logic [11:0] margin2;
    logic [8:0]  segment2;
    logic        first_row2;
    logic [9:0]  x2;
    logic [8:0]  y2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always_ff @(posedge clk) begin
        sof2 <= sof1;
        last2 <= last1;
        flag2 <= flag1;
        border2 <= border1;
        dl2 <= dl1;
        intensity2 <= intensity1;
        margin2 <= margin1;
        segment2 <= segment1;
        first_row2 <= first_row1;
        x2 <= x1;
        y2 <= y1;
    end

    logic [11:0] shifted_margin2;
    logic [3:0]  confidence2;

    assign shifted_margin2 = margin2 >> conf_shift;
    assign confidence2 = shifted_margin2 > 12'd15 ? 4'd15 : shifted_margin2[3:0];

    // stage 3: class, differences to the neighbours
    logic        valid3;
    logic        sof3;
    logic        last3;
    logic        flag3;
    logic        border3;
    logic [7:0]  dl3;
    logic [7:0]  intensity3;
    logic [3:0]  confidence3;
    logic [8:0]  segment3;
    logic        first_row3;
    logic [9:0]  x3;
    logic [8:0]  y3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3 <= 1'b0;
        end else begin
            valid3 <= valid2;
        end
    end

    always_ff @(posedge clk) begin
        sof3 <= sof2;
        last3 <= last2;
        flag3 <= flag2;
        border3 <= border2;
        dl3 <= dl2;
        intensity3 <= intensity2;
        confidence3 <= confidence2;
        segment3 <= segment2;
        first_row3 <= first_row2;
        x3 <= x2;
        y3 <= y2;
    end

    logic [7:0] right_disp3;
    logic [8:0] lr_difference3;
    logic [7:0] lr_distance3;
    logic [1:0] class3;
    logic [7:0] own_disp3;

    assign right_disp3 = rdisp_rd_data;
    assign lr_difference3 = {1'b0, dl3} - {1'b0, right_disp3};
    assign lr_distance3 = lr_difference3[8] ? -lr_difference3[7:0] : lr_difference3[7:0];

    always_comb begin
        if (border3) begin
            class3 = CLASS_BORDER;
        end else if (lr_distance3 <= lr_threshold) begin
            class3 = CLASS_VALID;
        end else if (right_disp3 > dl3) begin
            class3 = CLASS_OCCLUDED;
        end else begin
            class3 = CLASS_MISMATCHED;
        end
    end

    assign own_disp3 = class3 == CLASS_OCCLUDED ? right_disp3 : dl3;

    // left neighbour, the previous pass 1 pixel
    logic       left_valid;
    logic [8:0] left_segment;
    logic [7:0] left_dl;
    logic [7:0] left_intensity;

    always_ff @(posedge clk) begin
        if (valid3) begin
            left_valid <= class3 == CLASS_VALID;
            left_segment <= segment3;
            left_dl <= dl3;
            left_intensity <= intensity3;
        end
    end

    // upper neighbour, from the row memories
    logic [7:0]  up_intensity3;
    logic [7:0]  up_dl3;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] up_word3;
    // verilator lint_on UNUSEDSIGNAL
    logic        up_valid3;
    logic [8:0]  up_segment3;

    assign up_intensity3 = above_int_rd_data;
    assign up_dl3 = above_disp_rd_data;
    assign up_word3 = x3[0] ? sweep1_rd_data : sweep0_rd_data;
    assign up_valid3 = up_word3[11];
    assign up_segment3 = up_word3[8:0];

    logic [8:0] left_step3;
    logic [8:0] up_step3;
    // verilator lint_off UNUSEDSIGNAL
    logic [7:0] left_step_size3;
    logic [7:0] up_step_size3;
    // verilator lint_on UNUSEDSIGNAL
    logic [8:0] left_gradient3;
    logic [8:0] up_gradient3;
    logic [7:0] left_gradient_size3;
    logic [7:0] up_gradient_size3;
    logic       gx_candidate3;
    logic       gy_candidate3;

    assign left_step3 = {1'b0, intensity3} - {1'b0, left_intensity};
    assign up_step3 = {1'b0, intensity3} - {1'b0, up_intensity3};
    assign left_step_size3 = left_step3[8] ? -left_step3[7:0] : left_step3[7:0];
    assign up_step_size3 = up_step3[8] ? -up_step3[7:0] : up_step3[7:0];

    assign left_gradient3 = {1'b0, dl3} - {1'b0, left_dl};
    assign up_gradient3 = {1'b0, dl3} - {1'b0, up_dl3};
    assign left_gradient_size3 = left_gradient3[8] ? -left_gradient3[7:0] : left_gradient3[7:0];
    assign up_gradient_size3 = up_gradient3[8] ? -up_gradient3[7:0] : up_gradient3[7:0];

    assign gx_candidate3 = x3 != 10'd0
        && left_valid
        && left_segment == segment3
        && left_gradient_size3 <= {4'd0, grad_threshold};
    assign gy_candidate3 = !first_row3
        && up_valid3
        && up_segment3 == segment3
        && up_gradient_size3 <= {4'd0, grad_threshold};

    // stage 4: edge costs, gradients, row memory writes
    logic       valid4;
    logic       sof4;
    logic       last4;
    logic       flag4;
    logic [7:0] dl4;
    logic [7:0] intensity4;
    logic [7:0] own_disp4;
    logic [1:0] class4;
    logic [3:0] confidence4;
    logic [8:0] segment4;
    logic [9:0] x4;
    logic [8:0] y4;
    logic       first_column4;
    logic       first_row4;
    logic [3:0] left_index4;
    logic [3:0] up_index4;
    logic       gx_candidate4;
    logic       gy_candidate4;
    logic [4:0] gx4;
    logic [4:0] gy4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4 <= 1'b0;
        end else begin
            valid4 <= valid3;
        end
    end

    always_ff @(posedge clk) begin
        sof4 <= sof3;
        last4 <= last3;
        flag4 <= flag3;
        dl4 <= dl3;
        intensity4 <= intensity3;
        own_disp4 <= own_disp3;
        class4 <= class3;
        confidence4 <= confidence3;
        segment4 <= segment3;
        x4 <= x3;
        y4 <= y3;
        first_column4 <= x3 == 10'd0;
        first_row4 <= first_row3;
        left_index4 <= left_step_size3[7:4];
        up_index4 <= up_step_size3[7:4];
        gx_candidate4 <= gx_candidate3;
        gy_candidate4 <= gy_candidate3;
        gx4 <= left_gradient3[4:0];
        gy4 <= up_gradient3[4:0];
    end

    logic       pixel_valid4;
    logic [3:0] edge_left4;
    logic [3:0] edge_up4;
    logic [1:0] weight4;

    assign pixel_valid4 = class4 == CLASS_VALID;
    assign edge_left4 = first_column4 ? 4'd15 : edge_h[{left_index4, 2'b00} +: 4];
    assign edge_up4 = first_row4 ? 4'd15 : edge_v[{up_index4, 2'b00} +: 4];
    assign weight4 = pixel_valid4 ? confidence4[3:2] : 2'd0;

    // row memories are written three cycles after their read, well inside the row spacing
    assign above_int_wr_en = valid4;
    assign above_int_wr_addr = x4;
    assign above_int_wr_data = intensity4;
    assign above_disp_wr_en = valid4;
    assign above_disp_wr_addr = x4;
    assign above_disp_wr_data = dl4;
    assign sweep0_wr_en = valid4 && !x4[0];
    assign sweep0_wr_addr = x4[9:1];
    assign sweep0_wr_data = {20'd0, pixel_valid4, class4, segment4};
    assign sweep1_wr_en = valid4 && x4[0];
    assign sweep1_wr_addr = x4[9:1];
    assign sweep1_wr_data = {20'd0, pixel_valid4, class4, segment4};

    // stage 5: output registers, all zero between pixels on the result bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= '0;
            res_user <= '0;
            res_last <= 1'b0;
            acc_valid <= 1'b0;
        end else if (valid4) begin
            res_valid <= 1'b1;
            res_data <= {33'd0, edge_up4, edge_left4, confidence4, own_disp4, class4, segment4};
            res_user <= {flag4, 2'd0, sof4};
            res_last <= last4;
            acc_valid <= 1'b1;
        end else begin
            res_valid <= 1'b0;
            res_data <= '0;
            res_user <= '0;
            res_last <= 1'b0;
            acc_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        acc_segment <= segment4;
        acc_weight <= weight4;
        acc_disp <= dl4;
        acc_x <= x4;
        acc_y <= y4;
        acc_gx_valid <= valid4 && pixel_valid4 && gx_candidate4;
        acc_gx <= gx4;
        acc_gy_valid <= valid4 && pixel_valid4 && gy_candidate4;
        acc_gy <= gy4;
    end

    assign idle = !(in_valid || valid1 || valid2 || valid3 || valid4 || res_valid);

endmodule

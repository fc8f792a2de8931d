// Equalizer

module equalizer #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             root_clk,
  input  logic             run,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       weight_shift,
  input  logic [3:0]       reliability_shift,
  input  logic             fft_out_first,
  input  logic             fft_out_valid,
  input  logic [7:0]       fft_out_bin,
  input  logic [WIDTH-1:0] fft_out_i,
  input  logic [WIDTH-1:0] fft_out_q,
  input  logic [6:0]       fft_out_tag,
  output logic             soft_valid,
  output logic [1:0]       soft_lane,
  output logic [7:0]       soft_index,
  output logic [3:0]       soft_i,
  output logic [3:0]       soft_q,
  output logic             group_end,
  output logic [1:0]       group_kind,
  output logic [2:0]       trained,
  output logic             frame_open
);

  localparam int W = WIDTH;
  localparam int AMPLITUDE = 1 << (W - 4);

  localparam logic [1:0] KIND_DATA     = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_DISCARD  = 2'd2;
  localparam logic [1:0] KIND_ABORT    = 2'd3;

  localparam logic [1:0] TONE_NULL  = 2'd0;
  localparam logic [1:0] TONE_DATA  = 2'd1;
  localparam logic [1:0] TONE_PILOT = 2'd2;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       last;
    logic       third;
    logic [1:0] lane;
    logic [1:0] kind;
    logic       tracking;
    logic       training;
    logic [1:0] tone;
  } control_t;

  function automatic logic signed [3:0] limit_soft(input logic signed [31:0] value);
    if (value > 32'sd7) begin
      return 4'sd7;
    end
    if (value < -32'sd7) begin
      return -4'sd7;
    end
    return 4'(value);
  endfunction

  function automatic logic signed [31:0] saturate(input logic signed [31:0] value, input int bits);
    logic signed [31:0] high;
    logic signed [31:0] low;
    high = (32'sd1 <<< (bits - 1)) - 32'sd1;
    low  = -(32'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // decode the slot tag
  logic       tag_gap;
  logic [1:0] tag_lane;
  logic [1:0] tag_position;
  logic       tag_training;
  logic       tag_blanked;
  logic [1:0] slot_kind;

  assign tag_gap      = fft_out_tag[6];
  assign tag_lane     = fft_out_tag[5:4];
  assign tag_position = fft_out_tag[3:2];
  assign tag_training = fft_out_tag[1];
  assign tag_blanked  = fft_out_tag[0];

  always_comb begin
    if (tag_training) begin
      slot_kind = KIND_TRAINING;
    end else if (tag_gap) begin
      slot_kind = KIND_ABORT;
    end else if (!frame_open) begin
      slot_kind = KIND_DISCARD;
    end else begin
      slot_kind = KIND_DATA;
    end
  end

  // A training symbol opens the frame and a gap in the data closes it. The tag is held for the whole
  // slot, so setting these in every cycle of the slot is the same as setting them once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      trained    <= '0;
    end else if (fft_out_valid) begin
      if (tag_training) begin
        frame_open <= 1'b1;
      end else if (tag_gap) begin
        frame_open <= 1'b0;
      end
      if (tag_training && !tag_blanked) begin
        trained[tag_lane] <= 1'b1;
      end
    end
  end

  // look up the tone of the bin
  logic [1:0] tone_kind;
  logic [7:0] tone_data_index;
  logic [3:0] tone_pilot;
  logic [5:0] tone_weight;
  logic [1:0] tone_training_point;

  equalizer_tone_table u_tone_table (
    .bin           (fft_out_bin),
    .kind          (tone_kind),
    .data_index    (tone_data_index),
    .pilot         (tone_pilot),
    .weight        (tone_weight),
    .training_point(tone_training_point)
  );

  // carry the control and the samples down the pipeline
  control_t [18:1]         control;
  control_t                control_in;
  logic [7:0]              bin [1:12];
  logic [7:0]              data_index [1:18];
  logic [3:0]              pilot [1:17];
  logic [5:0]              interpolation_weight [1:7];
  logic [1:0]              training_point [1:8];
  logic signed [W-1:0]     sample_i [1:12];
  logic signed [W-1:0]     sample_q [1:12];

  assign control_in.valid    = fft_out_valid;
  assign control_in.first    = fft_out_first;
  assign control_in.last     = fft_out_bin == 8'd255;
  assign control_in.third    = tag_position == 2'd2;
  assign control_in.lane     = tag_lane;
  assign control_in.kind     = slot_kind;
  assign control_in.tracking = slot_kind == KIND_DATA && trained[tag_lane] && !tag_blanked;
  assign control_in.training = tag_training && !tag_blanked;
  assign control_in.tone     = tone_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 18; k++) begin
        control[k] <= '0;
      end
    end else begin
      control[1] <= control_in;
      for (int k = 2; k <= 18; k++) begin
        control[k] <= control[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bin[1]                  <= fft_out_bin;
    data_index[1]           <= tone_data_index;
    pilot[1]                <= tone_pilot;
    interpolation_weight[1] <= tone_weight;
    training_point[1]       <= tone_training_point;
    sample_i[1]             <= $signed(fft_out_i);
    sample_q[1]             <= $signed(fft_out_q);
    for (int k = 2; k <= 12; k++) begin
      bin[k]      <= bin[k-1];
      sample_i[k] <= sample_i[k-1];
      sample_q[k] <= sample_q[k-1];
    end
    for (int k = 2; k <= 18; k++) begin
      data_index[k] <= data_index[k-1];
    end
    for (int k = 2; k <= 17; k++) begin
      pilot[k] <= pilot[k-1];
    end
    for (int k = 2; k <= 7; k++) begin
      interpolation_weight[k] <= interpolation_weight[k-1];
    end
    for (int k = 2; k <= 8; k++) begin
      training_point[k] <= training_point[k-1];
    end
  end

  // form the tone power
  logic [2*W-1:0] power_2;

  always_ff @(posedge clk) begin
    power_2 <= (2*W)'(sample_i[1]) * (2*W)'(sample_i[1]) + (2*W)'(sample_q[1]) * (2*W)'(sample_q[1]);
  end

  // scale the power to a reliability, 128 for a unit channel
  logic [12:0] target_3;
  logic [7:0]  target [4:11];

  always_ff @(posedge clk) begin
    target_3  <= 13'((power_2[2*W-1 -: 16] * 23'd105) >> 10);
    target[4] <= (target_3 > 13'd255) ? 8'd255 : target_3[7:0];
    for (int k = 5; k <= 11; k++) begin
      target[k] <= target[k-1];
    end
  end

  // take the reciprocal of the power for training
  logic [12:0] reciprocal_9;
  logic [4:0]  reciprocal_shift_9;

  equalizer_reciprocal #(
    .WIDTH(W)
  ) u_reciprocal (
    .clk       (clk),
    .power     (power_2),
    .reciprocal(reciprocal_9),
    .shift     (reciprocal_shift_9)
  );

  // weight store, lanes 0 and 1 in the 512-word macro and lane 2 in the 256-word macro
  logic        read_low;
  logic        read_high;
  logic        write_low;
  logic        write_high;
  logic        write_request;
  logic [31:0] read_data_low;
  logic [31:0] read_data_high;
  logic [31:0] read_data;
  logic [31:0] write_data;
  logic [1:0]  read_lane;
  logic [1:0]  write_lane;
  logic        data_high;

  assign read_lane  = control[6].lane;
  assign write_lane = control[12].lane;
  assign data_high  = control[9].lane[1];

  assign read_low  = control[6].valid && control[6].tracking && control[6].tone != TONE_NULL && !read_lane[1];
  assign read_high = control[6].valid && control[6].tracking && control[6].tone != TONE_NULL && read_lane[1];

  // Data bins are written in the same stage as training bins, which finish last, so that adjacent
  // training and data slots never request two writes in one cycle.
  assign write_request = control[12].valid && control[12].tone != TONE_NULL
                         && (control[12].tracking || control[12].training);
  assign write_low     = write_request && !write_lane[1];
  assign write_high    = write_request && write_lane[1];

  sram_512x32 u_store_low (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_low),
    .write_mask   (4'hf),
    .write_address({write_lane[0], bin[12]}),
    .write_data   (write_data),
    .read_enable  (read_low),
    .read_address ({read_lane[0], bin[6]}),
    .read_data    (read_data_low)
  );

  sram_256x32 u_store_high (
    .clk          (clk),
    .root_clk     (root_clk),
    .run          (run),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_high),
    .write_mask   (4'hf),
    .write_address(bin[12]),
    .write_data   (write_data),
    .read_enable  (read_high),
    .read_address (bin[6]),
    .read_data    (read_data_high)
  );

  assign read_data = data_high ? read_data_high : read_data_low;

  // interpolate the pilot corrections of the lane's previous data symbol
  logic signed [7:0] correction_i_9;
  logic signed [7:0] correction_q_9;
  logic              pilot_write;
  logic signed [7:0] pilot_correction_i;
  logic signed [7:0] pilot_correction_q;

  equalizer_corrections u_corrections (
    .clk         (clk),
    .root_clk    (root_clk),
    .run         (run),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .read_lane   (control[7].lane),
    .read_pilot  (pilot[7]),
    .read_weight (interpolation_weight[7]),
    .correction_i(correction_i_9),
    .correction_q(correction_q_9),
    .pilot_write (pilot_write),
    .pilot_lane  (control[17].lane),
    .pilot_number(pilot[17]),
    .pilot_i     (pilot_correction_i),
    .pilot_q     (pilot_correction_q),
    .commit      (control[8].valid && control[8].last),
    .commit_lane (control[8].lane),
    .commit_valid(control[8].tracking)
  );

  // form the training numerator P * conj(X)
  logic signed [W+1:0] numerator_i_9;
  logic signed [W+1:0] numerator_q_9;

  always_ff @(posedge clk) begin
    numerator_i_9 <= (training_point[8][0] ? -(W+2)'(sample_i[8]) : (W+2)'(sample_i[8]))
                     + (training_point[8][1] ? -(W+2)'(sample_q[8]) : (W+2)'(sample_q[8]));
    numerator_q_9 <= (training_point[8][1] ? -(W+2)'(sample_i[8]) : (W+2)'(sample_i[8]))
                     - (training_point[8][0] ? -(W+2)'(sample_q[8]) : (W+2)'(sample_q[8]));
  end

  // multiply for the training weight and the weight change
  logic signed [11:0]   stored_i;
  logic signed [11:0]   stored_q;
  logic [7:0]           stored_reliability;
  logic signed [W+15:0] training_product_i_10;
  logic signed [W+15:0] training_product_q_10;
  logic [4:0]           training_shift_10;
  logic signed [19:0]   change_ii_10;
  logic signed [19:0]   change_qq_10;
  logic signed [19:0]   change_iq_10;
  logic signed [19:0]   change_qi_10;
  logic signed [11:0]   weight_i_10;
  logic signed [11:0]   weight_q_10;
  logic [7:0]           reliability_10;
  logic signed [8:0]    reliability_difference_10;

  assign stored_i           = $signed(read_data[11:0]);
  assign stored_q           = $signed(read_data[23:12]);
  assign stored_reliability = read_data[31:24];

  always_ff @(posedge clk) begin
    training_product_i_10     <= numerator_i_9 * $signed({1'b0, reciprocal_9});
    training_product_q_10     <= numerator_q_9 * $signed({1'b0, reciprocal_9});
    training_shift_10         <= reciprocal_shift_9;
    change_ii_10              <= stored_i * correction_i_9;
    change_qq_10              <= stored_q * correction_q_9;
    change_iq_10              <= stored_i * correction_q_9;
    change_qi_10              <= stored_q * correction_i_9;
    weight_i_10               <= stored_i;
    weight_q_10               <= stored_q;
    reliability_10            <= stored_reliability;
    reliability_difference_10 <= $signed({1'b0, target[9]}) - $signed({1'b0, stored_reliability});
  end

  // scale the training weight by the leading one, sum the change, step the reliability
  logic signed [W+16:0] training_scaled_i_11;
  logic signed [W+16:0] training_scaled_q_11;
  logic signed [20:0]   change_i_11;
  logic signed [20:0]   change_q_11;
  logic signed [11:0]   weight_i_11;
  logic signed [11:0]   weight_q_11;
  logic [7:0]           reliability_11;
  logic signed [9:0]    reliability_step_11;

  always_ff @(posedge clk) begin
    training_scaled_i_11 <= $signed({training_product_i_10, 1'b0}) >>> training_shift_10;
    training_scaled_q_11 <= $signed({training_product_q_10, 1'b0}) >>> training_shift_10;
    change_i_11          <= 21'(change_ii_10) - 21'(change_qq_10);
    change_q_11          <= 21'(change_iq_10) + 21'(change_qi_10);
    weight_i_11          <= weight_i_10;
    weight_q_11          <= weight_q_10;
    reliability_11       <= reliability_10;
    reliability_step_11  <= $signed({reliability_difference_10, 1'b0}) >>> reliability_shift;
  end

  // round and saturate the new weight and reliability
  logic signed [W+16:0] training_rounded_i;
  logic signed [W+16:0] training_rounded_q;
  logic signed [12:0]   change_rounded_i;
  logic signed [12:0]   change_rounded_q;
  logic signed [12:0]   corrected_i;
  logic signed [12:0]   corrected_q;
  logic [7:0]           reliability_rounded;
  logic signed [11:0]   weight_i_12;
  logic signed [11:0]   weight_q_12;
  logic [7:0]           reliability_12;
  logic [7:0]           reliability_scale_base_12;

  assign training_rounded_i  = (training_scaled_i_11 + 1) >>> 1;
  assign training_rounded_q  = (training_scaled_q_11 + 1) >>> 1;
  assign change_rounded_i    = 13'((change_i_11 + 21'sd512) >>> 10);
  assign change_rounded_q    = 13'((change_q_11 + 21'sd512) >>> 10);
  assign corrected_i         = 13'(weight_i_11) + change_rounded_i;
  assign corrected_q         = 13'(weight_q_11) + change_rounded_q;
  assign reliability_rounded = 8'((reliability_step_11 + 10'sd1) >>> 1);

  always_ff @(posedge clk) begin
    if (control[11].training) begin
      weight_i_12    <= 12'(saturate(32'(training_rounded_i), 12));
      weight_q_12    <= 12'(saturate(32'(training_rounded_q), 12));
      reliability_12 <= target[11];
    end else begin
      weight_i_12    <= 12'(saturate(32'(corrected_i), 12));
      weight_q_12    <= 12'(saturate(32'(corrected_q), 12));
      reliability_12 <= reliability_11 + reliability_rounded;
    end
    reliability_scale_base_12 <= reliability_11;
  end

  assign write_data = {reliability_12, weight_q_12, weight_i_12};

  // equalize Y = W * X
  logic signed [W+11:0] product_ii_13;
  logic signed [W+11:0] product_qq_13;
  logic signed [W+11:0] product_iq_13;
  logic signed [W+11:0] product_qi_13;
  logic [8:0]           reliability_scale [13:15];

  always_ff @(posedge clk) begin
    product_ii_13         <= weight_i_12 * sample_i[12];
    product_qq_13         <= weight_q_12 * sample_q[12];
    product_iq_13         <= weight_i_12 * sample_q[12];
    product_qi_13         <= weight_q_12 * sample_i[12];
    reliability_scale[13] <= 9'(reliability_scale_base_12) + 9'(reliability_scale_base_12[7:1]);
    for (int k = 14; k <= 15; k++) begin
      reliability_scale[k] <= reliability_scale[k-1];
    end
  end

  logic signed [W+12:0] equalized_sum_i_14;
  logic signed [W+12:0] equalized_sum_q_14;

  always_ff @(posedge clk) begin
    equalized_sum_i_14 <= (W+13)'(product_ii_13) - (W+13)'(product_qq_13);
    equalized_sum_q_14 <= (W+13)'(product_iq_13) + (W+13)'(product_qi_13);
  end

  logic signed [W+4:0] equalized_rounded_i;
  logic signed [W+4:0] equalized_rounded_q;
  logic signed [W-1:0] equalized_i_15;
  logic signed [W-1:0] equalized_q_15;

  assign equalized_rounded_i = (W+5)'((equalized_sum_i_14 + (W+13)'(128)) >>> 8);
  assign equalized_rounded_q = (W+5)'((equalized_sum_q_14 + (W+13)'(128)) >>> 8);

  always_ff @(posedge clk) begin
    equalized_i_15 <= W'(saturate(32'(equalized_rounded_i), W));
    equalized_q_15 <= W'(saturate(32'(equalized_rounded_q), W));
  end

  // scale the soft values and measure the pilot error
  logic signed [W+9:0] soft_product_i_16;
  logic signed [W+9:0] soft_product_q_16;
  logic signed [W+1:0] error_sum_16;
  logic signed [W+1:0] error_difference_16;
  logic signed [W:0]   error_i_16;
  logic signed [W:0]   error_q_16;

  always_ff @(posedge clk) begin
    soft_product_i_16   <= equalized_i_15 * $signed({1'b0, reliability_scale[15]});
    soft_product_q_16   <= equalized_q_15 * $signed({1'b0, reliability_scale[15]});
    error_sum_16        <= (W+2)'(2 * AMPLITUDE) - (W+2)'(equalized_i_15) - (W+2)'(equalized_q_15);
    error_difference_16 <= (W+2)'(equalized_i_15) - (W+2)'(equalized_q_15);
    error_i_16          <= (W+1)'(AMPLITUDE) - (W+1)'(equalized_i_15);
    error_q_16          <= (W+1)'(AMPLITUDE) - (W+1)'(equalized_q_15);
  end

  logic [2:0]          lane_shift [3];
  logic [4:0]          soft_shift;
  logic [4:0]          pilot_shift;
  logic signed [W+9:0] soft_scaled_i_17;
  logic signed [W+9:0] soft_scaled_q_17;
  logic signed [W+4:0] pilot_scaled_i_17;
  logic signed [W+4:0] pilot_scaled_q_17;
  logic [7:0]          error_level_i_17;
  logic [7:0]          error_level_q_17;

  assign soft_shift        = 5'(W) + 5'(lane_shift[control[16].lane]);
  assign pilot_shift       = 5'(W - 11) + 5'(weight_shift);

  always_ff @(posedge clk) begin
    soft_scaled_i_17  <= soft_product_i_16 >>> soft_shift;
    soft_scaled_q_17  <= soft_product_q_16 >>> soft_shift;
    pilot_scaled_i_17 <= $signed({error_sum_16, 3'b000}) >>> pilot_shift;
    pilot_scaled_q_17 <= $signed({error_difference_16, 3'b000}) >>> pilot_shift;
    error_level_i_17  <= 8'((error_i_16[W] ? -error_i_16 : error_i_16) >>> (W - 8));
    error_level_q_17  <= 8'((error_q_16[W] ? -error_q_16 : error_q_16) >>> (W - 8));
  end

  // round, saturate and drive the outputs
  logic signed [W+9:0] soft_rounded_i;
  logic signed [W+9:0] soft_rounded_q;
  logic signed [W+4:0] pilot_rounded_i;
  logic signed [W+4:0] pilot_rounded_q;
  logic [15:0]         error_square_i_18;
  logic [15:0]         error_square_q_18;

  assign soft_rounded_i     = (soft_scaled_i_17 + 1) >>> 1;
  assign soft_rounded_q     = (soft_scaled_q_17 + 1) >>> 1;
  assign pilot_rounded_i    = (pilot_scaled_i_17 + 1) >>> 1;
  assign pilot_rounded_q    = (pilot_scaled_q_17 + 1) >>> 1;
  assign pilot_correction_i = 8'(saturate(32'(pilot_rounded_i), 8));
  assign pilot_correction_q = 8'(saturate(32'(pilot_rounded_q), 8));
  assign pilot_write        = control[17].valid && control[17].tone == TONE_PILOT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_lane  <= '0;
      soft_index <= '0;
      soft_i     <= '0;
      soft_q     <= '0;
    end else begin
      soft_valid <= control[17].valid && control[17].kind == KIND_DATA && control[17].tone == TONE_DATA;
      soft_lane  <= control[17].lane;
      soft_index <= data_index[17];
      soft_i     <= control[17].tracking ? limit_soft(32'(soft_rounded_i)) : '0;
      soft_q     <= control[17].tracking ? limit_soft(32'(soft_rounded_q)) : '0;
    end
  end

  always_ff @(posedge clk) begin
    error_square_i_18 <= error_level_i_17 * error_level_i_17;
    error_square_q_18 <= error_level_q_17 * error_level_q_17;
  end

  // accumulate the pilot error power of the slot
  logic [19:0] error_power;
  logic [2:0]  error_shift;

  always_ff @(posedge clk) begin
    error_power <= (control[18].first ? 20'd0 : error_power)
                   + ((control[18].tone == TONE_PILOT) ? 20'(error_square_i_18) + 20'(error_square_q_18) : 20'd0);
  end

  // take the shift from the leading one
  always_comb begin
    error_shift = 3'd0;
    for (int k = 11; k <= 16; k++) begin
      if (error_power[k]) begin
        error_shift = 3'(k - 10);
      end
    end
    if (error_power[19:17] != '0) begin
      error_shift = 3'd7;
    end
  end

  // The soft stage of the next slot of the same lane reads the shift one cycle after this commit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 3; lane++) begin
        lane_shift[lane] <= '0;
      end
    end else if (control[17].valid && control[17].last) begin
      if (control[17].tracking) begin
        lane_shift[control[17].lane] <= error_shift;
      end else if (control[17].training) begin
        lane_shift[control[17].lane] <= '0;
      end
    end
  end

  // send the group token one cycle after the last soft value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_end  <= 1'b0;
      group_kind <= '0;
    end else begin
      group_end  <= control[18].valid && control[18].last && control[18].third;
      group_kind <= control[18].kind;
    end
  end

endmodule

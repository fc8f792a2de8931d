// Equalizer pilot corrections

module equalizer_corrections (
  input  logic              clk,
  input  logic              root_clk,
  input  logic              run,
  input  logic              rst_n,
  input  logic              scan_en,

  // interpolation, read in the first cycle, result two cycles later
  input  logic [1:0]        read_lane,
  input  logic [3:0]        read_pilot,
  input  logic [5:0]        read_weight,
  output logic signed [7:0] correction_i,
  output logic signed [7:0] correction_q,

  // new pilot corrections of the slot in progress
  input  logic              pilot_write,
  input  logic [1:0]        pilot_lane,
  input  logic [3:0]        pilot_number,
  input  logic signed [7:0] pilot_i,
  input  logic signed [7:0] pilot_q,

  // end of the slot's reads
  input  logic              commit,
  input  logic [1:0]        commit_lane,
  input  logic              commit_valid
);

  logic [15:0] bank [3][16];
  // Keep the staging words packed. As an unpacked array synthesis widened them into a memory of
  // 64-bit rows, whose flop names (staging[1][0] for word 5) collide with the RTL's own words.
  logic [15:1][15:0] staging;
  logic [2:0]  bank_valid;
  logic        staging_clk;
  logic        bank_clk;
  logic        bank_load;

  // read both neighbours of the tone
  logic [3:0]        right_pilot;
  logic [15:0]       left_word;
  logic [15:0]       right_word;
  logic signed [7:0] left_i;
  logic signed [7:0] left_q;
  logic signed [8:0] difference_i;
  logic signed [8:0] difference_q;
  logic [5:0]        weight;

  assign right_pilot = read_pilot + 4'd1;
  assign left_word   = bank_valid[read_lane] ? bank[read_lane][read_pilot] : '0;
  assign right_word  = bank_valid[read_lane] ? bank[read_lane][right_pilot] : '0;

  always_ff @(posedge clk) begin
    left_i       <= $signed(left_word[7:0]);
    left_q       <= $signed(left_word[15:8]);
    difference_i <= $signed({right_word[7], right_word[7:0]}) - $signed({left_word[7], left_word[7:0]});
    difference_q <= $signed({right_word[15], right_word[15:8]}) - $signed({left_word[15], left_word[15:8]});
    weight       <= read_weight;
  end

  // interpolate linearly in tone
  always_ff @(posedge clk) begin
    correction_i <= left_i + 8'((difference_i * $signed({1'b0, weight}) + 16'sd32) >>> 6);
    correction_q <= left_q + 8'((difference_q * $signed({1'b0, weight}) + 16'sd32) >>> 6);
  end

  // hold new corrections until the slot has read its last old one
  clock_gate u_staging_gate (
    .clk        (root_clk),
    .enable     (run & pilot_write),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    for (int pilot = 1; pilot < 16; pilot++) begin
      if (pilot_write && pilot_number == 4'(pilot)) begin
        staging[pilot] <= {pilot_q, pilot_i};
      end
    end
  end

  // Pilot 0 (tone -97) leaves the FFT last, at cycle 249, after every other use of its old value, and the
  // next slot first reads it at cycle 5. It is written straight to the bank, since a commit at the slot
  // end would come too late for that read.
  assign bank_load = commit | (pilot_write & (pilot_number == 4'd0));

  clock_gate u_bank_gate (
    .clk        (root_clk),
    .enable     (run & bank_load),
    .test_enable(scan_en),
    .gated_clk  (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int lane = 0; lane < 3; lane++) begin
      if (commit && commit_lane == 2'(lane)) begin
        for (int pilot = 1; pilot < 16; pilot++) begin
          bank[lane][pilot] <= staging[pilot];
        end
      end
      if (pilot_write && pilot_number == 4'd0 && pilot_lane == 2'(lane)) begin
        bank[lane][0] <= {pilot_q, pilot_i};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else if (commit) begin
      bank_valid[commit_lane] <= commit_valid;
    end
  end

endmodule

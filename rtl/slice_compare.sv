// Lockstep comparator of one slice. The delayed primary word is XORed with
// the shadow word, the self-test flips are applied to that difference, and
// every remaining difference is ORed into one registered flag. Lane bits of a
// target count only while either word shows that target's egress valid.
// Beside the flag we register whether the difference is exactly the announced
// flip, whether a flip was announced, and a syndrome for the mismatch log, and
// these three leave the slice one cycle after the flag.
//
// The flips act only in a tagged cycle, so we reduce the word twice in
// parallel, once as it is and once with the flips applied, and let the test
// tag choose between the two results just ahead of the registers. The tag then
// never reaches the 337 bits. Each target lane and the tail bits decode the
// flips from their own copy of the flip registers (slice_compare_flips), so no
// flip setting is buffered along the whole band.
module slice_compare (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [336:0] primary_word,
  input  logic [336:0] shadow_word,

  input  logic         flip_enable,
  input  logic [8:0]   flip_index,
  input  logic         flip_extra_enable,
  input  logic [8:0]   flip_extra_index,

  output logic         cmp_flag,
  output logic         cmp_exact,
  output logic         cmp_test,
  output logic [21:0]  cmp_syndrome
);

  // Only the cycle's results use the enable, so it has a single register
  logic announced_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announced_enable <= 1'b0;
    end else begin
      announced_enable <= flip_enable;
    end
  end

  // Flip decode, one copy per target lane (bits 78*j to 78*j + 77) and one for
  // the tail bits 312 to 336
  logic [336:0] announced;
  logic [336:0] extra;

  for (genvar j = 0; j < 5; j++) begin : g_flips
    localparam int FIRST = 78 * j;
    localparam int WIDTH = j < 4 ? 78 : 25;

    slice_compare_flips #(
      .FIRST (FIRST),
      .WIDTH (WIDTH)
    ) u_flips (
      .clk               (clk),
      .rst_n             (rst_n),
      .flip_enable       (flip_enable),
      .flip_index        (flip_index),
      .flip_extra_enable (flip_extra_enable),
      .flip_extra_index  (flip_extra_index),
      .announced         (announced[FIRST +: WIDTH]),
      .extra             (extra[FIRST +: WIDTH])
    );
  end

  // Raw difference, and what it becomes in a tagged cycle: the extra flip
  // applied (residual), then the announced flip as well (difference)
  logic [336:0] raw;
  logic [336:0] residual;
  logic [336:0] difference;

  assign raw = primary_word ^ shadow_word;
  assign residual = raw ^ extra;
  assign difference = residual ^ announced;

  // Lane masks, untagged and tagged
  logic [3:0] care_raw;
  logic [3:0] care_flipped;

  for (genvar j = 0; j < 4; j++) begin : g_care
    assign care_raw[j] = primary_word[78*j + 76] || shadow_word[78*j + 76];
    assign care_flipped[j] = primary_word[78*j + 76] || (shadow_word[78*j + 76] ^ announced[78*j + 76] ^ extra[78*j + 76]);
  end

  // Reductions
  logic [3:0] target_raw;
  logic [3:0] target_differs;
  logic [3:0] target_residual;
  logic [3:0] target_announced;

  for (genvar j = 0; j < 4; j++) begin : g_target
    assign target_raw[j] = (care_raw[j] && |raw[78*j +: 76]) || |raw[78*j + 76 +: 2];
    assign target_differs[j] = (care_flipped[j] && |difference[78*j +: 76]) || |difference[78*j + 76 +: 2];
    assign target_residual[j] = (care_flipped[j] && |residual[78*j +: 76]) || |residual[78*j + 76 +: 2];
    assign target_announced[j] = (care_flipped[j] && |announced[78*j +: 76]) || |announced[78*j + 76 +: 2];
  end

  // The syndrome fold is linear, so a lane's tagged fold is its raw fold with
  // the fold of the flips added, and only the mask differs between the two.
  logic [15:0] fold_raw;
  logic [15:0] fold_flipped;

  always_comb begin
    logic [15:0] lane_raw;
    logic [15:0] lane_flips;
    fold_raw = '0;
    fold_flipped = '0;
    for (int j = 0; j < 4; j++) begin
      lane_raw = '0;
      lane_flips = '0;
      for (int b = 0; b < 76; b++) begin
        lane_raw[(78*j + b) % 16] = lane_raw[(78*j + b) % 16] ^ raw[78*j + b];
        lane_flips[(78*j + b) % 16] = lane_flips[(78*j + b) % 16] ^ announced[78*j + b] ^ extra[78*j + b];
      end
      fold_raw = fold_raw ^ ({16{care_raw[j]}} & lane_raw);
      fold_flipped = fold_flipped ^ ({16{care_flipped[j]}} & (lane_raw ^ lane_flips));
      for (int b = 76; b < 78; b++) begin
        fold_raw[(78*j + b) % 16] = fold_raw[(78*j + b) % 16] ^ raw[78*j + b];
        fold_flipped[(78*j + b) % 16] = fold_flipped[(78*j + b) % 16] ^ difference[78*j + b];
      end
    end
    for (int b = 312; b < 337; b++) begin
      fold_raw[b % 16] = fold_raw[b % 16] ^ raw[b];
      fold_flipped[b % 16] = fold_flipped[b % 16] ^ difference[b];
    end
  end

  // Untagged and tagged results
  logic [21:0] syndrome_raw;
  logic [21:0] syndrome_flipped;
  logic        exact_flipped;

  assign syndrome_raw = {fold_raw, |raw[336:332], |raw[331:312], target_raw};
  assign syndrome_flipped = {fold_flipped, |difference[336:332], |difference[331:312], target_differs};

  // The difference equals the announced flip exactly when that flip lands on a
  // compared bit and nothing else differs. An index past bit 336 decodes to
  // nothing, so it never matches.
  assign exact_flipped = (|target_announced || |announced[336:312]) && !(|target_residual || |residual[336:312]);

  // Tag select
  logic test_tagged;
  logic flip_applied;

  assign test_tagged = shadow_word[77] || shadow_word[155] || shadow_word[233] || shadow_word[311];
  assign flip_applied = test_tagged && announced_enable;

  // First stage
  logic        exact_result;
  logic        test_result;
  logic [21:0] syndrome_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_flag <= 1'b0;
      exact_result <= 1'b0;
      test_result <= 1'b0;
      syndrome_result <= '0;
    end else begin
      cmp_flag <= test_tagged ? |syndrome_flipped[5:0] : |syndrome_raw[5:0];
      exact_result <= flip_applied && exact_flipped;
      test_result <= flip_applied;
      syndrome_result <= test_tagged ? syndrome_flipped : syndrome_raw;
    end
  end

  // The exact, test and syndrome results leave through a second register, so
  // the wire to the safety partition has a whole cycle. The flag stays a
  // single register and reaches the partition a cycle ahead of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_exact <= 1'b0;
      cmp_test <= 1'b0;
      cmp_syndrome <= '0;
    end else begin
      cmp_exact <= exact_result;
      cmp_test <= test_result;
      cmp_syndrome <= syndrome_result;
    end
  end

endmodule

// Add-compare-select of one butterfly, states 2j and 2j+1 to states j and j+32.
module sova_acs_butterfly (
  input  logic [9:0] metric_even,     // state 2j
  input  logic [9:0] metric_odd,      // state 2j+1
  input  logic [4:0] branch_same,     // branch metric where input bit equals the lowest state bit
  input  logic [4:0] branch_cross,
  output logic [9:0] metric_low,      // state j
  output logic [9:0] metric_high,     // state j+32
  output logic       decision_low,
  output logic       decision_high,
  output logic [5:0] delta_low,
  output logic [5:0] delta_high
);

  // ADD
  logic [9:0] even_low;
  logic [9:0] odd_low;
  logic [9:0] even_high;
  logic [9:0] odd_high;

  assign even_low = metric_even + 10'(branch_same);
  assign odd_low = metric_odd + 10'(branch_cross);
  assign even_high = metric_even + 10'(branch_cross);
  assign odd_high = metric_odd + 10'(branch_same);

  // COMPARE
  logic [9:0] difference_low;
  logic [9:0] difference_high;

  assign difference_low = odd_low - even_low;
  assign difference_high = odd_high - even_high;
  assign decision_low = difference_low[9];
  assign decision_high = difference_high[9];

  // SELECT
  assign metric_low = decision_low ? odd_low : even_low;
  assign metric_high = decision_high ? odd_high : even_high;

  // METRIC DIFFERENCES
  logic [9:0] magnitude_low;
  logic [9:0] magnitude_high;

  assign magnitude_low = decision_low ? -difference_low : difference_low;
  assign magnitude_high = decision_high ? -difference_high : difference_high;
  assign delta_low = (magnitude_low > 10'd63) ? 6'd63 : magnitude_low[5:0];
  assign delta_high = (magnitude_high > 10'd63) ? 6'd63 : magnitude_high[5:0];

endmodule

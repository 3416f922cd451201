// ----------------------------------------------------------------------
// own_regulator.sv  VDD_SF rail with its power-good report
// ----------------------------------------------------------------------

// The rail itself, apart from what pwr_good reports, for the bank model
package own_rail_pkg;
  bit rail_up = 0;
  bit rail_requested = 0;
endpackage

module own_regulator (
  input  logic pwr_sf_en,
  output logic pwr_good
);

  // good_lag_ns: pwr_good rises this long after the rail is up
  real rise_ns     = 40.0;
  real fall_ns     = 30.0;
  real good_lag_ns = 0.0;
  bit  fault       = 0;

  localparam real STEP = 0.25;

  real ramp   = 0.0;
  real lagged = 0.0;

  initial pwr_good = 0;

  // A fault takes the rail down at once, whatever its enable
  always #(STEP) begin
    own_rail_pkg::rail_requested = pwr_sf_en === 1'b1;
    if ((pwr_sf_en === 1'b1 && !fault) != own_rail_pkg::rail_up) begin
      ramp += STEP;
      if (fault || ramp >= (own_rail_pkg::rail_up ? fall_ns : rise_ns)) begin
        own_rail_pkg::rail_up = !own_rail_pkg::rail_up;
        ramp = 0.0;
      end
    end else
      ramp = 0.0;

    if (!own_rail_pkg::rail_up) begin
      pwr_good = 0;
      lagged = 0.0;
    end else if (!pwr_good) begin
      lagged += STEP;
      if (lagged > good_lag_ns)
        pwr_good = 1;
    end
  end

endmodule

// ----------------------------------------------------------------------
// sf_regulator.sv  VDD_SF regulator with power-good and a fault
// ----------------------------------------------------------------------

module sf_regulator (
  input  logic pwr_sf_en,
  output logic pwr_good
);

  real    rise_ns = 40.0;
  real    fall_ns = 30.0;
  bit     fault = 0;
  real    waited = 0.0;

  localparam real STEP = 0.25;

  initial pwr_good = 0;

  // The rail follows its enable after a delay, and a fault holds it down
  always #(STEP) begin
    if ((pwr_sf_en === 1'b1 && !fault) != pwr_good) begin
      waited += STEP;
      if (fault || waited >= (pwr_good ? fall_ns : rise_ns)) begin
        pwr_good = !pwr_good;
        waited = 0.0;
      end
    end else
      waited = 0.0;
  end

endmodule

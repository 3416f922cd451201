// ----------------------------------------------------------------------
// sf_random.svh  Seeded random source for the testbench
// ----------------------------------------------------------------------

// The bench keeps its own generator, so stimulus does not change when the
// simulator reseeds its own random functions.
class sf_random;

  bit [63:0] state;

  function new(longint seed);
    state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    if (state == 0)
      state = 1;
  endfunction

  function bit [31:0] next();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Uniform in [low, high]
  function int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next() % 32'(high - low + 1));
  endfunction

  // True with the given chance in percent
  function bit chance(int percent);
    return range(0, 99) < percent;
  endfunction

endclass

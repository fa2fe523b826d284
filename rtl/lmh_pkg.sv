// Build parameters shared by the histogrammer's units.
package lmh_pkg;

  // CORDIC depth, 10 to 13, set from the first synthesis count
  localparam int CORDIC_ITERATIONS = 10;

endpackage

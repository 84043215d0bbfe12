// Design-wide settings
package swe_pkg;

    // Lag lanes of each correlator, 4 or 8
    localparam int LAG_LANES = 4;

endpackage

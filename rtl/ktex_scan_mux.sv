// Scan-mode select of one reset, built on the kit's cells.
// In scan mode the test input passes, otherwise the functional one. The two
// cells are kept as written: with scan_mode held at 0 the and-or cell blocks
// the test input at its own pins, so the raw reset reaches no logic of the
// functional mode. Merged into other gates by synthesis, the select became a
// consensus term through which the raw reset reached the partitions' pins.
module ktex_scan_mux (
  input  logic scan_mode,
  input  logic test_in,
  input  logic func_in,
  output logic mux_out
);

  logic func_select;

  (* dont_touch *)
  INVx1_ASAP7_75t_R u_invert (
    .A (scan_mode),
    .Y (func_select)
  );

  (* dont_touch *)
  AO22x1_ASAP7_75t_R u_select (
    .A1 (scan_mode),
    .A2 (test_in),
    .B1 (func_select),
    .B2 (func_in),
    .Y  (mux_out)
  );

endmodule

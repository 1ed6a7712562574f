// The corner cell has a LEF view but no Liberty view, so synthesis sees it as
// an empty black box.
(* blackbox *)
module sg13g2_Corner ();
endmodule

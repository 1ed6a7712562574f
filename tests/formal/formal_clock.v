module formal_clock (output clock);
  reg toggle = 1'b0;
  always @($global_clock) toggle <= !toggle;
  assign clock = toggle;
endmodule

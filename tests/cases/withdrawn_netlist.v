// Netlist with the withdrawn macro

module withdrawn_macro_user (input clk);
  fakeram_256x128 u_ram (.clk(clk));
endmodule

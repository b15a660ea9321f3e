// ----------------------------------------------------------------------
// withdrawn_ram_netlist.v    Netlist instantiating the withdrawn 256x128 shape
// ----------------------------------------------------------------------
// expect: withdrawn_ram

module withdrawn_ram_netlist (input clk);
  fakeram_256x128 u_buffer (.clk(clk));
endmodule

// Simulation models of the kit's tie cells, for the lane's benches, which build the top's RTL around a lane netlist
module TIEHIx1_ASAP7_75t_R (
  output wire H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);
  assign L = 1'b0;
endmodule

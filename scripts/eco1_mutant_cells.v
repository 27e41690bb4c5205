// Function-only models of the kit cells that the RTL instantiates, for the
// builds in Verilator of scripts/eco1_mutants.py: the pads pass their data,
// the supply pads are empty and the scan clock gate latches GATE or SCE
// while CLK is low (the kit's own Verilog uses a primitive that Verilator
// does not take). Written from the kit's Verilog models' function.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_IOPadIn (inout iovdd, inout iovss, inout vdd, inout vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut4mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut16mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadTriOut4mA (inout iovdd, inout iovss, inout vdd, inout vss, output pad, input c2p, input c2p_en);
  assign pad = c2p_en ? c2p : 1'bz;
endmodule
module sg13g2_IOPadVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVdd (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule
module sg13g2_IOPadIOVss (inout iovdd, inout iovss, inout vdd, inout vss);
endmodule

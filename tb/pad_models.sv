// Pad cell models for Verilator builds of the testbench
// The kit's own models drive their inout pad pin, which Verilator rejects where the pin meets a top-level port.

module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

`timescale 1ps / 1ps

// GATES
module \$_BUF_ (input A, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A;
endmodule

module \$_NOT_ (input A, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = ~A;
endmodule

module \$_AND_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A & B;
endmodule

module \$_NAND_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = ~(A & B);
endmodule

module \$_OR_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A | B;
endmodule

module \$_NOR_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = ~(A | B);
endmodule

module \$_XOR_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A ^ B;
endmodule

module \$_XNOR_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = ~(A ^ B);
endmodule

module \$_ANDNOT_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A & ~B;
endmodule

module \$_ORNOT_ (input A, input B, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = A | ~B;
endmodule

module \$_MUX_ (input A, input B, input S, output Y);
  parameter DELAY = 12;
  assign #DELAY Y = S ? B : A;
endmodule

// FLOPS
// Ideal flops without setup or hold, so a late data change is taken at one edge or the next
// and never goes metastable.
module \$_DFF_P_ (input C, input D, output reg Q);
  parameter DELAY = 25;
  always @(posedge C)
    Q <= #DELAY D;
endmodule

module \$_DFF_PN0_ (input C, input D, input R, output reg Q);
  parameter DELAY = 25;
  always @(posedge C or negedge R)
    if (!R)
      Q <= #DELAY 1'b0;
    else
      Q <= #DELAY D;
endmodule

module \$_DFF_PN1_ (input C, input D, input R, output reg Q);
  parameter DELAY = 25;
  always @(posedge C or negedge R)
    if (!R)
      Q <= #DELAY 1'b1;
    else
      Q <= #DELAY D;
endmodule

// CLOCK GATE
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  parameter DELAY = 25;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign #DELAY GCLK = CLK & enable;
endmodule

module \bank_cam$ha_bank.u_cam (clk, arrive);
  input clk;
  input arrive;
endmodule

module ha_bank(clk, xreq_valid);
  input clk;
  wire clk;
  input xreq_valid;
  wire xreq_valid;
  \bank_cam$ha_bank.u_cam  u_cam (
    .arrive(xreq_valid),
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_L \request_valid$_SDFF_PPN_  (
    .CLK(clk),
    .D(xreq_valid)
  );
endmodule

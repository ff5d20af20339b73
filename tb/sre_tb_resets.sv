interface sre_tb_resets;
  logic rst_core_n = 1'b1;
  logic s_axil_aresetn = 1'b1;
endinterface

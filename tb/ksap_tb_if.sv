`timescale 1ns/1ps

interface ksap_tb_if;

  logic clk;
  logic rst_n;
  logic ld_valid;
  logic ld_ready;
  logic [255:0] ld_data;
  logic res_valid;
  logic res_ready;
  logic [255:0] res_data;
  logic pclk;
  logic presetn;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic irq;
  longint cycle;

endinterface

// Top level of the ingress buffer: eight port partitions, bank SRAMs, packer, crossbar and control.
module ibuf_top
  import ibuf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx0_clk,
  input  logic         rx0_rst_n,
  input  logic [127:0] rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_sop,
  input  logic         rx0_eop,
  input  logic [3:0]   rx0_empty,
  input  logic         rx0_error,
  input  logic         rx1_clk,
  input  logic         rx1_rst_n,
  input  logic [127:0] rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_sop,
  input  logic         rx1_eop,
  input  logic [3:0]   rx1_empty,
  input  logic         rx1_error,
  input  logic         rx2_clk,
  input  logic         rx2_rst_n,
  input  logic [127:0] rx2_data,
  input  logic         rx2_valid,
  input  logic         rx2_sop,
  input  logic         rx2_eop,
  input  logic [3:0]   rx2_empty,
  input  logic         rx2_error,
  input  logic         rx3_clk,
  input  logic         rx3_rst_n,
  input  logic [127:0] rx3_data,
  input  logic         rx3_valid,
  input  logic         rx3_sop,
  input  logic         rx3_eop,
  input  logic [3:0]   rx3_empty,
  input  logic         rx3_error,
  input  logic         rx4_clk,
  input  logic         rx4_rst_n,
  input  logic [127:0] rx4_data,
  input  logic         rx4_valid,
  input  logic         rx4_sop,
  input  logic         rx4_eop,
  input  logic [3:0]   rx4_empty,
  input  logic         rx4_error,
  input  logic         rx5_clk,
  input  logic         rx5_rst_n,
  input  logic [127:0] rx5_data,
  input  logic         rx5_valid,
  input  logic         rx5_sop,
  input  logic         rx5_eop,
  input  logic [3:0]   rx5_empty,
  input  logic         rx5_error,
  input  logic         rx6_clk,
  input  logic         rx6_rst_n,
  input  logic [127:0] rx6_data,
  input  logic         rx6_valid,
  input  logic         rx6_sop,
  input  logic         rx6_eop,
  input  logic [3:0]   rx6_empty,
  input  logic         rx6_error,
  input  logic         rx7_clk,
  input  logic         rx7_rst_n,
  input  logic [127:0] rx7_data,
  input  logic         rx7_valid,
  input  logic         rx7_sop,
  input  logic         rx7_eop,
  input  logic [3:0]   rx7_empty,
  input  logic         rx7_error,
  output logic [255:0] slot_data,
  output logic [3:0]   slot_valid,
  output logic [3:0]   slot_sop,
  output logic [3:0]   slot_eop,
  output logic [3:0]   slot_class,
  output logic [11:0]  slot_port,
  output logic [3:0]   slot_bytes,
  input  logic         slot_credit,
  input  logic [519:0] nbr_in,
  output logic [519:0] nbr_out,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  // CLOCK MUXES
  logic                 core_clock;
  logic [NUM_PORTS-1:0] rx_clock;
  logic                 apb_clock;

  ibuf_clock_mux u_core_clock_mux (
    .clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clock)
  );

  ibuf_clock_mux u_rx0_clock_mux (
    .clk(rx0_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[0])
  );

  ibuf_clock_mux u_rx1_clock_mux (
    .clk(rx1_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[1])
  );

  ibuf_clock_mux u_rx2_clock_mux (
    .clk(rx2_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[2])
  );

  ibuf_clock_mux u_rx3_clock_mux (
    .clk(rx3_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[3])
  );

  ibuf_clock_mux u_rx4_clock_mux (
    .clk(rx4_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[4])
  );

  ibuf_clock_mux u_rx5_clock_mux (
    .clk(rx5_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[5])
  );

  ibuf_clock_mux u_rx6_clock_mux (
    .clk(rx6_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[6])
  );

  ibuf_clock_mux u_rx7_clock_mux (
    .clk(rx7_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(rx_clock[7])
  );

  ibuf_clock_mux u_apb_clock_mux (
    .clk(pclk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(apb_clock)
  );

  // CORE RESET
  // Stage A feeds the partitions, which register it once more, and stage B resets the top, so both leave reset together.
  logic core_reset_synced;
  logic core_reset_a;
  logic core_reset_b;

  ibuf_sync u_core_reset_sync (
    .clk(core_clock),
    .clear_n(1'b1),
    .d(core_rst_n),
    .q(core_reset_synced)
  );

  always_ff @(posedge core_clock) begin
    core_reset_a <= core_reset_synced;
    core_reset_b <= core_reset_a;
  end

  // PARTITION BUSES
  logic [2*NUM_PORTS-1:0]           write_req;      // bank 2p+b
  logic [2*NUM_PORTS-1:0]           write_ack;
  logic [2*NUM_PORTS*PAIR_BITS-1:0] write_row;
  logic [2*NUM_PORTS*WORD_BITS-1:0] write_data;
  logic [NUM_QUEUES-1:0]            rd_done;        // queue 2p+c
  logic [NUM_QUEUES-1:0]            desc_valid;
  logic [NUM_QUEUES*LEN_BITS-1:0]   desc_len;
  logic [NUM_QUEUES*PAIR_BITS-1:0]  desc_addr;
  logic [NUM_QUEUES-1:0]            desc_pop;
  logic [NUM_PORTS-1:0]             wrq_high;
  logic                             enable;
  logic [NUM_PORTS*PAIR_BITS-1:0]   ring_split;
  logic [NUM_PORTS-1:0]             cfg_sel;
  logic [NUM_PORTS-1:0]             cfg_write;
  logic [NUM_PORTS*6-1:0]           cfg_addr;
  logic [NUM_PORTS*32-1:0]          cfg_wdata;
  logic [NUM_PORTS*32-1:0]          cfg_rdata;
  logic [NUM_PORTS-1:0]             cfg_ack;

  // PARTITIONS
  ibuf_port u_port0 (
    .rx_clk(rx_clock[0]),
    .rx_rst_n(rx0_rst_n),
    .rx_data(rx0_data),
    .rx_valid(rx0_valid),
    .rx_sop(rx0_sop),
    .rx_eop(rx0_eop),
    .rx_empty(rx0_empty),
    .rx_error(rx0_error),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[7:0]),
    .wr0_req(write_req[0]),
    .wr0_ack(write_ack[0]),
    .wr0_addr(write_row[7:0]),
    .wr0_data(write_data[127:0]),
    .wr1_req(write_req[1]),
    .wr1_ack(write_ack[1]),
    .wr1_addr(write_row[15:8]),
    .wr1_data(write_data[255:128]),
    .rd_done(rd_done[1:0]),
    .wrq_high(wrq_high[0]),
    .desc_valid(desc_valid[1:0]),
    .desc_len(desc_len[21:0]),
    .desc_addr(desc_addr[15:0]),
    .desc_pop(desc_pop[1:0]),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[5:0]),
    .cfg_wdata(cfg_wdata[31:0]),
    .cfg_rdata(cfg_rdata[31:0]),
    .cfg_ack(cfg_ack[0])
  );

  ibuf_port u_port1 (
    .rx_clk(rx_clock[1]),
    .rx_rst_n(rx1_rst_n),
    .rx_data(rx1_data),
    .rx_valid(rx1_valid),
    .rx_sop(rx1_sop),
    .rx_eop(rx1_eop),
    .rx_empty(rx1_empty),
    .rx_error(rx1_error),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[15:8]),
    .wr0_req(write_req[2]),
    .wr0_ack(write_ack[2]),
    .wr0_addr(write_row[23:16]),
    .wr0_data(write_data[383:256]),
    .wr1_req(write_req[3]),
    .wr1_ack(write_ack[3]),
    .wr1_addr(write_row[31:24]),
    .wr1_data(write_data[511:384]),
    .rd_done(rd_done[3:2]),
    .wrq_high(wrq_high[1]),
    .desc_valid(desc_valid[3:2]),
    .desc_len(desc_len[43:22]),
    .desc_addr(desc_addr[31:16]),
    .desc_pop(desc_pop[3:2]),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[11:6]),
    .cfg_wdata(cfg_wdata[63:32]),
    .cfg_rdata(cfg_rdata[63:32]),
    .cfg_ack(cfg_ack[1])
  );

  ibuf_port u_port2 (
    .rx_clk(rx_clock[2]),
    .rx_rst_n(rx2_rst_n),
    .rx_data(rx2_data),
    .rx_valid(rx2_valid),
    .rx_sop(rx2_sop),
    .rx_eop(rx2_eop),
    .rx_empty(rx2_empty),
    .rx_error(rx2_error),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[23:16]),
    .wr0_req(write_req[4]),
    .wr0_ack(write_ack[4]),
    .wr0_addr(write_row[39:32]),
    .wr0_data(write_data[639:512]),
    .wr1_req(write_req[5]),
    .wr1_ack(write_ack[5]),
    .wr1_addr(write_row[47:40]),
    .wr1_data(write_data[767:640]),
    .rd_done(rd_done[5:4]),
    .wrq_high(wrq_high[2]),
    .desc_valid(desc_valid[5:4]),
    .desc_len(desc_len[65:44]),
    .desc_addr(desc_addr[47:32]),
    .desc_pop(desc_pop[5:4]),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[17:12]),
    .cfg_wdata(cfg_wdata[95:64]),
    .cfg_rdata(cfg_rdata[95:64]),
    .cfg_ack(cfg_ack[2])
  );

  ibuf_port u_port3 (
    .rx_clk(rx_clock[3]),
    .rx_rst_n(rx3_rst_n),
    .rx_data(rx3_data),
    .rx_valid(rx3_valid),
    .rx_sop(rx3_sop),
    .rx_eop(rx3_eop),
    .rx_empty(rx3_empty),
    .rx_error(rx3_error),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[31:24]),
    .wr0_req(write_req[6]),
    .wr0_ack(write_ack[6]),
    .wr0_addr(write_row[55:48]),
    .wr0_data(write_data[895:768]),
    .wr1_req(write_req[7]),
    .wr1_ack(write_ack[7]),
    .wr1_addr(write_row[63:56]),
    .wr1_data(write_data[1023:896]),
    .rd_done(rd_done[7:6]),
    .wrq_high(wrq_high[3]),
    .desc_valid(desc_valid[7:6]),
    .desc_len(desc_len[87:66]),
    .desc_addr(desc_addr[63:48]),
    .desc_pop(desc_pop[7:6]),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[23:18]),
    .cfg_wdata(cfg_wdata[127:96]),
    .cfg_rdata(cfg_rdata[127:96]),
    .cfg_ack(cfg_ack[3])
  );

  ibuf_port u_port4 (
    .rx_clk(rx_clock[4]),
    .rx_rst_n(rx4_rst_n),
    .rx_data(rx4_data),
    .rx_valid(rx4_valid),
    .rx_sop(rx4_sop),
    .rx_eop(rx4_eop),
    .rx_empty(rx4_empty),
    .rx_error(rx4_error),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[39:32]),
    .wr0_req(write_req[8]),
    .wr0_ack(write_ack[8]),
    .wr0_addr(write_row[71:64]),
    .wr0_data(write_data[1151:1024]),
    .wr1_req(write_req[9]),
    .wr1_ack(write_ack[9]),
    .wr1_addr(write_row[79:72]),
    .wr1_data(write_data[1279:1152]),
    .rd_done(rd_done[9:8]),
    .wrq_high(wrq_high[4]),
    .desc_valid(desc_valid[9:8]),
    .desc_len(desc_len[109:88]),
    .desc_addr(desc_addr[79:64]),
    .desc_pop(desc_pop[9:8]),
    .cfg_sel(cfg_sel[4]),
    .cfg_write(cfg_write[4]),
    .cfg_addr(cfg_addr[29:24]),
    .cfg_wdata(cfg_wdata[159:128]),
    .cfg_rdata(cfg_rdata[159:128]),
    .cfg_ack(cfg_ack[4])
  );

  ibuf_port u_port5 (
    .rx_clk(rx_clock[5]),
    .rx_rst_n(rx5_rst_n),
    .rx_data(rx5_data),
    .rx_valid(rx5_valid),
    .rx_sop(rx5_sop),
    .rx_eop(rx5_eop),
    .rx_empty(rx5_empty),
    .rx_error(rx5_error),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[47:40]),
    .wr0_req(write_req[10]),
    .wr0_ack(write_ack[10]),
    .wr0_addr(write_row[87:80]),
    .wr0_data(write_data[1407:1280]),
    .wr1_req(write_req[11]),
    .wr1_ack(write_ack[11]),
    .wr1_addr(write_row[95:88]),
    .wr1_data(write_data[1535:1408]),
    .rd_done(rd_done[11:10]),
    .wrq_high(wrq_high[5]),
    .desc_valid(desc_valid[11:10]),
    .desc_len(desc_len[131:110]),
    .desc_addr(desc_addr[95:80]),
    .desc_pop(desc_pop[11:10]),
    .cfg_sel(cfg_sel[5]),
    .cfg_write(cfg_write[5]),
    .cfg_addr(cfg_addr[35:30]),
    .cfg_wdata(cfg_wdata[191:160]),
    .cfg_rdata(cfg_rdata[191:160]),
    .cfg_ack(cfg_ack[5])
  );

  ibuf_port u_port6 (
    .rx_clk(rx_clock[6]),
    .rx_rst_n(rx6_rst_n),
    .rx_data(rx6_data),
    .rx_valid(rx6_valid),
    .rx_sop(rx6_sop),
    .rx_eop(rx6_eop),
    .rx_empty(rx6_empty),
    .rx_error(rx6_error),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[55:48]),
    .wr0_req(write_req[12]),
    .wr0_ack(write_ack[12]),
    .wr0_addr(write_row[103:96]),
    .wr0_data(write_data[1663:1536]),
    .wr1_req(write_req[13]),
    .wr1_ack(write_ack[13]),
    .wr1_addr(write_row[111:104]),
    .wr1_data(write_data[1791:1664]),
    .rd_done(rd_done[13:12]),
    .wrq_high(wrq_high[6]),
    .desc_valid(desc_valid[13:12]),
    .desc_len(desc_len[153:132]),
    .desc_addr(desc_addr[111:96]),
    .desc_pop(desc_pop[13:12]),
    .cfg_sel(cfg_sel[6]),
    .cfg_write(cfg_write[6]),
    .cfg_addr(cfg_addr[41:36]),
    .cfg_wdata(cfg_wdata[223:192]),
    .cfg_rdata(cfg_rdata[223:192]),
    .cfg_ack(cfg_ack[6])
  );

  ibuf_port u_port7 (
    .rx_clk(rx_clock[7]),
    .rx_rst_n(rx7_rst_n),
    .rx_data(rx7_data),
    .rx_valid(rx7_valid),
    .rx_sop(rx7_sop),
    .rx_eop(rx7_eop),
    .rx_empty(rx7_empty),
    .rx_error(rx7_error),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .core_clk(core_clock),
    .core_rst_n(core_reset_a),
    .scan_en(scan_en),
    .enable(enable),
    .ring_split(ring_split[63:56]),
    .wr0_req(write_req[14]),
    .wr0_ack(write_ack[14]),
    .wr0_addr(write_row[119:112]),
    .wr0_data(write_data[1919:1792]),
    .wr1_req(write_req[15]),
    .wr1_ack(write_ack[15]),
    .wr1_addr(write_row[127:120]),
    .wr1_data(write_data[2047:1920]),
    .rd_done(rd_done[15:14]),
    .wrq_high(wrq_high[7]),
    .desc_valid(desc_valid[15:14]),
    .desc_len(desc_len[175:154]),
    .desc_addr(desc_addr[127:112]),
    .desc_pop(desc_pop[15:14]),
    .cfg_sel(cfg_sel[7]),
    .cfg_write(cfg_write[7]),
    .cfg_addr(cfg_addr[47:42]),
    .cfg_wdata(cfg_wdata[255:224]),
    .cfg_rdata(cfg_rdata[255:224]),
    .cfg_ack(cfg_ack[7])
  );

  assign scan_out[36:32] = '0;

  // BANKS
  logic [2*NUM_PORTS-1:0]           read_enable;
  logic [2*NUM_PORTS*PAIR_BITS-1:0] read_row;
  logic [2*NUM_PORTS*WORD_BITS-1:0] read_data;

  ibuf_bank u_bank_p0_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[0]),
    .read_row(read_row[7:0]),
    .write_req(write_req[0]),
    .write_ack(write_ack[0]),
    .write_row(write_row[7:0]),
    .write_data(write_data[127:0]),
    .read_data(read_data[127:0])
  );

  ibuf_bank u_bank_p0_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[1]),
    .read_row(read_row[15:8]),
    .write_req(write_req[1]),
    .write_ack(write_ack[1]),
    .write_row(write_row[15:8]),
    .write_data(write_data[255:128]),
    .read_data(read_data[255:128])
  );

  ibuf_bank u_bank_p1_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[2]),
    .read_row(read_row[23:16]),
    .write_req(write_req[2]),
    .write_ack(write_ack[2]),
    .write_row(write_row[23:16]),
    .write_data(write_data[383:256]),
    .read_data(read_data[383:256])
  );

  ibuf_bank u_bank_p1_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[3]),
    .read_row(read_row[31:24]),
    .write_req(write_req[3]),
    .write_ack(write_ack[3]),
    .write_row(write_row[31:24]),
    .write_data(write_data[511:384]),
    .read_data(read_data[511:384])
  );

  ibuf_bank u_bank_p2_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[4]),
    .read_row(read_row[39:32]),
    .write_req(write_req[4]),
    .write_ack(write_ack[4]),
    .write_row(write_row[39:32]),
    .write_data(write_data[639:512]),
    .read_data(read_data[639:512])
  );

  ibuf_bank u_bank_p2_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[5]),
    .read_row(read_row[47:40]),
    .write_req(write_req[5]),
    .write_ack(write_ack[5]),
    .write_row(write_row[47:40]),
    .write_data(write_data[767:640]),
    .read_data(read_data[767:640])
  );

  ibuf_bank u_bank_p3_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[6]),
    .read_row(read_row[55:48]),
    .write_req(write_req[6]),
    .write_ack(write_ack[6]),
    .write_row(write_row[55:48]),
    .write_data(write_data[895:768]),
    .read_data(read_data[895:768])
  );

  ibuf_bank u_bank_p3_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[7]),
    .read_row(read_row[63:56]),
    .write_req(write_req[7]),
    .write_ack(write_ack[7]),
    .write_row(write_row[63:56]),
    .write_data(write_data[1023:896]),
    .read_data(read_data[1023:896])
  );

  ibuf_bank u_bank_p4_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[8]),
    .read_row(read_row[71:64]),
    .write_req(write_req[8]),
    .write_ack(write_ack[8]),
    .write_row(write_row[71:64]),
    .write_data(write_data[1151:1024]),
    .read_data(read_data[1151:1024])
  );

  ibuf_bank u_bank_p4_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[9]),
    .read_row(read_row[79:72]),
    .write_req(write_req[9]),
    .write_ack(write_ack[9]),
    .write_row(write_row[79:72]),
    .write_data(write_data[1279:1152]),
    .read_data(read_data[1279:1152])
  );

  ibuf_bank u_bank_p5_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[10]),
    .read_row(read_row[87:80]),
    .write_req(write_req[10]),
    .write_ack(write_ack[10]),
    .write_row(write_row[87:80]),
    .write_data(write_data[1407:1280]),
    .read_data(read_data[1407:1280])
  );

  ibuf_bank u_bank_p5_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[11]),
    .read_row(read_row[95:88]),
    .write_req(write_req[11]),
    .write_ack(write_ack[11]),
    .write_row(write_row[95:88]),
    .write_data(write_data[1535:1408]),
    .read_data(read_data[1535:1408])
  );

  ibuf_bank u_bank_p6_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[12]),
    .read_row(read_row[103:96]),
    .write_req(write_req[12]),
    .write_ack(write_ack[12]),
    .write_row(write_row[103:96]),
    .write_data(write_data[1663:1536]),
    .read_data(read_data[1663:1536])
  );

  ibuf_bank u_bank_p6_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[13]),
    .read_row(read_row[111:104]),
    .write_req(write_req[13]),
    .write_ack(write_ack[13]),
    .write_row(write_row[111:104]),
    .write_data(write_data[1791:1664]),
    .read_data(read_data[1791:1664])
  );

  ibuf_bank u_bank_p7_b0 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[14]),
    .read_row(read_row[119:112]),
    .write_req(write_req[14]),
    .write_ack(write_ack[14]),
    .write_row(write_row[119:112]),
    .write_data(write_data[1919:1792]),
    .read_data(read_data[1919:1792])
  );

  ibuf_bank u_bank_p7_b1 (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .scan_en(scan_en),
    .read_enable(read_enable[15]),
    .read_row(read_row[127:120]),
    .write_req(write_req[15]),
    .write_ack(write_ack[15]),
    .write_row(write_row[127:120]),
    .write_data(write_data[2047:1920]),
    .read_data(read_data[2047:1920])
  );

  // PACKER
  logic [CREDIT_BITS-1:0]             credit_init;
  logic [CREDIT_BITS-1:0]             credit;
  logic [NUM_QUEUES*QUANTUM_BITS-1:0] quantum;
  logic                               credit_return;
  logic [SLOT_SEGS-1:0]               lane_enable;
  logic [SLOT_SEGS*3-1:0]             lane_port;
  logic [SLOT_SEGS*2-1:0]             lane_index;
  logic                               lane_carry;
  logic                               carry_load;
  logic [2:0]                         carry_port;
  logic [1:0]                         carry_index;
  logic [SLOT_SEGS-1:0]               plan_valid;
  logic [SLOT_SEGS-1:0]               plan_sop;
  logic [SLOT_SEGS-1:0]               plan_eop;
  logic [SLOT_SEGS-1:0]               plan_class;
  logic [SLOT_SEGS*3-1:0]             plan_port;
  logic [3:0]                         plan_bytes;

  ibuf_packer u_packer (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .enable(enable),
    .credit_init(credit_init),
    .quantum(quantum),
    .ring_split(ring_split),
    .wrq_high(wrq_high),
    .desc_valid(desc_valid),
    .desc_len(desc_len),
    .desc_addr(desc_addr),
    .desc_pop(desc_pop),
    .rd_done(rd_done),
    .credit_return(credit_return),
    .credit(credit),
    .read_enable(read_enable),
    .read_row(read_row),
    .lane_enable(lane_enable),
    .lane_port(lane_port),
    .lane_index(lane_index),
    .lane_carry(lane_carry),
    .carry_load(carry_load),
    .carry_port(carry_port),
    .carry_index(carry_index),
    .slot_valid(plan_valid),
    .slot_sop(plan_sop),
    .slot_eop(plan_eop),
    .slot_class(plan_class),
    .slot_port(plan_port),
    .slot_bytes(plan_bytes)
  );

  // CROSSBAR
  logic [SLOT_SEGS*SEG_BITS-1:0] lane_data;

  ibuf_xbar u_xbar (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .read_data(read_data),
    .lane_enable(lane_enable),
    .lane_port(lane_port),
    .lane_index(lane_index),
    .lane_carry(lane_carry),
    .carry_load(carry_load),
    .carry_port(carry_port),
    .carry_index(carry_index),
    .lane_data(lane_data)
  );

  // SLOT OUTPUT
  logic       slot_issued;
  logic [2:0] slot_segments;

  ibuf_slot_out u_slot_out (
    .clk(core_clock),
    .rst_n(core_reset_b),
    .lane_data(lane_data),
    .lane_valid(plan_valid),
    .lane_sop(plan_sop),
    .lane_eop(plan_eop),
    .lane_class(plan_class),
    .lane_port(plan_port),
    .lane_bytes(plan_bytes),
    .slot_credit(slot_credit),
    .credit_return(credit_return),
    .slot_data(slot_data),
    .slot_valid(slot_valid),
    .slot_sop(slot_sop),
    .slot_eop(slot_eop),
    .slot_class(slot_class),
    .slot_port(slot_port),
    .slot_bytes(slot_bytes),
    .slot_issued(slot_issued),
    .slot_segments(slot_segments)
  );

  // NEIGHBOR BUS
  ibuf_passthru u_passthru (
    .core_clk(core_clock),
    .nbr_in(nbr_in),
    .nbr_out(nbr_out)
  );

  // REGISTERS
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  ibuf_apb u_apb (
    .pclk(apb_clock),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_clk(core_clock),
    .core_rst_n(core_reset_b),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  ibuf_regs u_regs (
    .core_clk(core_clock),
    .core_rst_n(core_reset_b),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .enable(enable),
    .credit_init(credit_init),
    .quantum(quantum),
    .ring_split(ring_split),
    .credit(credit),
    .slot_issued(slot_issued),
    .slot_segments(slot_segments),
    .wrq_high(wrq_high),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack)
  );

  // ASSERTIONS
  // A frame popped at S0 shows its start of frame on the slot bus five cycles after the pick, one after the pop pulse.
  // A core reset inside that window discards the frame, so the check needs four cycles out of reset.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clock) begin
    if (!core_reset_b) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_latency_check
    logic [SLOT_SEGS-1:0] start_lanes;
    always_comb begin
      for (int l = 0; l < SLOT_SEGS; l++) begin
        start_lanes[l] = slot_valid[l] && slot_sop[l] && (slot_port[3*l +: 3] == 3'(q/2))
                         && (slot_class[l] == q[0]);
      end
    end
    a_pick_to_slot: assert property (@(posedge core_clock) disable iff (!core_reset_b || !checks_on)
      ($past(desc_pop[q], 4) && $past(core_reset_b, 1) && $past(core_reset_b, 2) && $past(core_reset_b, 3)
       && $past(core_reset_b, 4)) |-> (start_lanes != '0));
  end

endmodule

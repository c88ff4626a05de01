// ----------------------------------------------------------------------------
// dftp_lane_buffers.sv : transform buffer banks and their port selection
// ----------------------------------------------------------------------------

module dftp_lane_buffers (
  input  logic         clk,

  input  logic [1:0]   buffer_filling,
  input  logic [1:0]   buffer_transforming,
  input  logic [1:0]   buffer_mapping,

  input  logic         write_valid,
  input  logic         write_buffer,
  input  logic [1:0]   write_bank,
  input  logic [6:0]   write_address,
  input  logic [63:0]  write_data,

  input  logic         engine_buffer,
  input  logic [3:0]   engine_ce,
  input  logic [3:0]   engine_we,
  input  logic [27:0]  engine_addr,
  input  logic [255:0] engine_wdata,
  output logic [255:0] engine_rdata,

  input  logic         read_valid,
  input  logic         read_buffer,
  input  logic [1:0]   read_bank,
  input  logic [6:0]   read_address,
  input  logic         data_buffer,
  input  logic [1:0]   data_bank,
  output logic [63:0]  read_data
);

  logic [1:0][3:0][63:0] bank_rdata;
  logic [3:0][63:0]      data_rdata;

  // ---------------------------------------------------------------------------
  // Banks, buffer b in banks 4b to 4b+3
  // ---------------------------------------------------------------------------

  // Each buffer has exactly one owner at a time (writer, engine or mapper),
  // so the pins are an AND-OR of the three sources.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar i = 0; i < 4; i++) begin : g_bank
      logic        writer_hit;
      logic        engine_hit;
      logic        mapper_hit;
      logic        ce;
      logic        we;
      logic [6:0]  addr;
      logic [63:0] wdata;

      assign writer_hit = buffer_filling[b] && write_valid && write_buffer == 1'(b) && write_bank == 2'(i);
      assign engine_hit = buffer_transforming[b];
      assign mapper_hit = buffer_mapping[b] && read_valid && read_buffer == 1'(b) && read_bank == 2'(i);

      assign ce    = writer_hit || (engine_hit && engine_ce[i]) || mapper_hit;
      assign we    = writer_hit || (engine_hit && engine_we[i]);
      assign addr  = ({7{writer_hit}} & write_address) |
                     ({7{engine_hit}} & engine_addr[7*i +: 7]) |
                     ({7{mapper_hit}} & read_address);
      assign wdata = engine_hit ? engine_wdata[64*i +: 64] : write_data;

      dftp_ram_128x64 u_ram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (bank_rdata[b][i])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  assign engine_rdata = bank_rdata[engine_buffer];
  assign data_rdata   = bank_rdata[data_buffer];
  assign read_data    = data_rdata[data_bank];

endmodule

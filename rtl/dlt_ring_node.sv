// Register ring node

module dlt_ring_node
  import dlt_pkg::*;
#(
  parameter int NUM_BANKS = 4,
  parameter logic [7:0] RING_NODE = 8'h44
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   in_valid,
  input  logic                   in_write,
  input  logic [RING_ADDR_W-1:0] in_addr,
  input  logic [RING_DATA_W-1:0] in_data,
  output logic                   out_valid,
  output logic                   out_write,
  output logic [RING_ADDR_W-1:0] out_addr,
  output logic [RING_DATA_W-1:0] out_data,

  output logic                   cfg_enable,
  output logic [DECAY_W-1:0]     cfg_decay,
  output logic [SCAN_W-1:0]      cfg_scan,
  output logic [CNT_W-1:0]       cfg_cold,
  output logic [CNT_W-1:0]       cfg_hot,
  output logic                   cfg_written,

  input  logic [COUNTERS*32-1:0] counters,
  input  logic                   core_ready
);

  // decode the frame
  logic       selected;
  logic       write_frame;
  logic       read_frame;
  logic [7:0] index;

  assign selected = in_valid & (in_addr[15:8] == RING_NODE);
  assign write_frame = selected & in_write;
  assign read_frame = selected & ~in_write;
  assign index = in_addr[7:0];

  // select the read data
  logic [RING_DATA_W-1:0] read_data;

  always_comb begin
    read_data = '0;
    case (index)
      REG_CTRL: begin
        read_data[0] = cfg_enable;
      end
      REG_DECAY_INTERVAL: begin
        read_data[DECAY_W-1:0] = cfg_decay;
      end
      REG_SCAN_INTERVAL: begin
        read_data[SCAN_W-1:0] = cfg_scan;
      end
      REG_THRESHOLDS: begin
        read_data[CNT_W-1:0] = cfg_cold;
        read_data[8 +: CNT_W] = cfg_hot;
      end
      REG_STATUS: begin
        read_data[0] = core_ready;
        read_data[11:8] = 4'(NUM_BANKS);
      end
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (index == REG_EVENTS + 8'(i)) begin
            read_data = counters[i*32 +: 32];
          end
        end
      end
    endcase
  end

  // write the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_decay <= DECAY_RESET;
      cfg_scan <= SCAN_RESET;
      cfg_cold <= COLD_RESET;
      cfg_hot <= HOT_RESET;
      cfg_written <= 1'b0;
    end else begin
      cfg_written <= write_frame & (index <= REG_THRESHOLDS);
      if (write_frame) begin
        case (index)
          REG_CTRL: begin
            cfg_enable <= in_data[0];
          end
          REG_DECAY_INTERVAL: begin
            cfg_decay <= in_data[DECAY_W-1:0];
          end
          REG_SCAN_INTERVAL: begin
            cfg_scan <= in_data[SCAN_W-1:0];
          end
          REG_THRESHOLDS: begin
            cfg_cold <= in_data[CNT_W-1:0];
            cfg_hot <= in_data[8 +: CNT_W];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // forward the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_write <= in_write;
    out_addr <= in_addr;
    out_data <= read_frame ? read_data : in_data;
  end

endmodule

// AHB-Lite slave

module pg_ahb_slave (
  input  logic        fabric_clk,
  input  logic        srst_n,

  // Bus
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Fabric half of the bridge
  input  logic        bridge_alive,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  typedef enum logic [4:0] {
    IDLE         = 5'b00001,
    DATA         = 5'b00010,
    WAIT         = 5'b00100,
    ERROR_FIRST  = 5'b01000,
    ERROR_SECOND = 5'b10000
  } state_t;

  state_t      state;
  logic        address_phase;
  logic        phase_write;
  logic [15:0] phase_addr;
  logic        phase_size_ok;
  logic        accept_address;

  assign address_phase = ahb_hsel & ahb_hready & (ahb_htrans inside {2'b10, 2'b11});
  assign accept_address = address_phase & ((state == IDLE) | (state == ERROR_SECOND));

  // Capture the address phase
  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      phase_write <= 1'b0;
      phase_addr <= '0;
      phase_size_ok <= 1'b0;
    end else if (accept_address) begin
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr;
      phase_size_ok <= ahb_hsize == 3'd2;
    end
  end

  // Sequence the data phase
  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (address_phase) begin
            state <= DATA;
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (!phase_size_ok || !bridge_alive) begin
            state <= ERROR_FIRST;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!bridge_alive || (done && done_error)) begin
            state <= ERROR_FIRST;
          end else if (done) begin
            state <= IDLE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold read data from the completed access
  always_ff @(posedge fabric_clk) begin
    if (!srst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && done && !done_error) begin
      ahb_hrdata <= done_rdata;
    end
  end

  assign ahb_hreadyout = state[0] | state[4];
  assign ahb_hresp = state[3] | state[4];

  // Hand the access to the bridge with the write data of the data phase
  assign request = (state == DATA) & phase_size_ok & bridge_alive;
  assign request_write = phase_write;
  assign request_addr = phase_addr;
  assign request_wdata = ahb_hwdata;

endmodule

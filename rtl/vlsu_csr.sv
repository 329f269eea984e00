// Register port and register file. A request is registered on arrival and
// answered in the next cycle by a one-cycle acknowledge, two cycles after
// csr_req rises. We then wait for csr_req to fall before taking another.
// Counters count core events and clear on any write to them.
module vlsu_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        csr_req,
  input  logic        csr_we,
  // Registers take only bit 0 of a write, and the address is word-aligned.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Core events and state
  input  logic        event_load_beat,
  input  logic        event_store_beat,
  input  logic        event_stall,
  input  logic        event_parity,
  input  logic [31:0] parity_address,
  input  logic        core_idle,
  input  logic        fault_pending,

  // MBIST state
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic        mbist_aborted,

  output logic        parity_inject
);

  import vlsu_pkg::*;

  logic        request_q;
  logic        write_q;
  logic [5:0]  word_q;
  logic        wdata_q;
  logic        served_q;
  logic        access;
  logic        write;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] read_value;
  logic        control_q;
  logic [31:0] parity_count_q;
  logic [31:0] parity_addr_q;
  logic [31:0] load_beats_q;
  logic [31:0] store_beats_q;
  logic [31:0] stall_cycles_q;
  logic [31:0] status;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= csr_we;
    word_q <= csr_addr[7:2];
    wdata_q <= csr_wdata[0];
  end

  // One access per request
  assign access = request_q && !served_q;
  assign write = access && write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= 1'b0;
    end else begin
      served_q <= request_q && (served_q || access);
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 1'b0;
    end else if (write && word_q == CSR_CONTROL[7:2]) begin
      control_q <= wdata_q;
    end
  end

  assign parity_inject = control_q;

  // Parity log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count_q <= '0;
    end else if (write && word_q == CSR_PARITY_COUNT[7:2]) begin
      parity_count_q <= '0;
    end else if (event_parity && !(&parity_count_q)) begin
      parity_count_q <= parity_count_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_addr_q <= '0;
    end else if (event_parity) begin
      parity_addr_q <= parity_address;
    end
  end

  // Beat and stall counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_beats_q <= '0;
    end else if (write && word_q == CSR_LOAD_BEATS[7:2]) begin
      load_beats_q <= '0;
    end else if (event_load_beat) begin
      load_beats_q <= load_beats_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_beats_q <= '0;
    end else if (write && word_q == CSR_STORE_BEATS[7:2]) begin
      store_beats_q <= '0;
    end else if (event_store_beat) begin
      store_beats_q <= store_beats_q + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_cycles_q <= '0;
    end else if (write && word_q == CSR_STALL_CYCLES[7:2]) begin
      stall_cycles_q <= '0;
    end else if (event_stall) begin
      stall_cycles_q <= stall_cycles_q + 32'd1;
    end
  end

  // Read
  assign status = {26'd0, fault_pending, mbist_aborted, mbist_fail, mbist_done, mbist_running, core_idle};

  always_comb begin
    case (word_q)
      CSR_ID[7:2]:           read_value = ID_VALUE;
      CSR_STATUS[7:2]:       read_value = status;
      CSR_CONTROL[7:2]:      read_value = {31'd0, control_q};
      CSR_PARITY_COUNT[7:2]: read_value = parity_count_q;
      CSR_PARITY_ADDR[7:2]:  read_value = parity_addr_q;
      CSR_LOAD_BEATS[7:2]:   read_value = load_beats_q;
      CSR_STORE_BEATS[7:2]:  read_value = store_beats_q;
      CSR_STALL_CYCLES[7:2]: read_value = stall_cycles_q;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= access;
      rdata_q <= (access && !write_q) ? read_value : '0;
    end
  end

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;

endmodule

// Self-checking top-level testbench of vlsu
`timescale 1ns/1ps

module vlsu_tb;

  // Encodings of the interface description. The bench keeps its own copy so that it also
  // builds against a netlist without the RTL package.
  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_SEG2 = 2'd1;
  localparam logic [1:0] MODE_SEG4 = 2'd2;
  localparam logic [1:0] MODE_INDEX = 2'd3;
  localparam logic [1:0] EEW_8 = 2'd0;
  localparam logic [1:0] EEW_16 = 2'd1;
  localparam logic [1:0] EEW_32 = 2'd2;
  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_WINDOW = 2'd1;
  localparam logic [1:0] CAUSE_MISALIGNED = 2'd2;
  localparam logic [1:0] CAUSE_UNSUPPORTED = 2'd3;
  localparam logic [7:0] CSR_ID = 8'h00;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [7:0] CSR_CONTROL = 8'h08;
  localparam logic [7:0] CSR_PARITY_COUNT = 8'h0C;
  localparam logic [7:0] CSR_PARITY_ADDR = 8'h10;
  localparam logic [7:0] CSR_LOAD_BEATS = 8'h14;
  localparam logic [7:0] CSR_STORE_BEATS = 8'h18;
  localparam logic [7:0] CSR_STALL_CYCLES = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h5653_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;

  localparam logic [31:0] TCM_BASE = 32'h2000_0000;
  localparam logic [31:0] TCM_END = 32'h2000_8000;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_RSP = 16384;
  localparam int MAX_CPL = 8192;
  localparam int MAX_ERRORS = 10;
  localparam int CASE_WORDS = 65536;
  localparam int SEG_STORE_MIX_SLACK = 8;

  // Ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;

  logic ld_req_valid;
  wire ld_req_ready;
  logic [3:0] ld_req_seq;
  logic [3:0] ld_req_beat;
  logic ld_req_last;
  logic [1:0] ld_req_mode;
  logic [1:0] ld_req_eew;
  logic [4:0] ld_req_vd;
  logic [31:0] ld_req_base;
  logic [127:0] ld_req_offset;
  logic [15:0] ld_req_be;

  logic st_req_valid;
  wire st_req_ready;
  logic [3:0] st_req_seq;
  logic [3:0] st_req_beat;
  logic st_req_last;
  logic [1:0] st_req_mode;
  logic [1:0] st_req_eew;
  logic [31:0] st_req_base;
  logic [127:0] st_req_offset;
  logic [15:0] st_req_be;
  logic [127:0] st_req_data;

  logic req_flush;

  wire ld_rsp_valid;
  wire [3:0] ld_rsp_seq;
  wire [1:0] ld_rsp_beat;
  wire [19:0] ld_rsp_vd;
  wire [15:0] ld_rsp_be;
  wire [127:0] ld_rsp_data;

  wire cpl_valid;
  wire [3:0] cpl_seq;
  wire cpl_store;
  wire cpl_fault;
  wire [1:0] cpl_cause;
  wire [5:0] cpl_element;
  wire [31:0] cpl_address;
  wire cpl_error;

  logic csr_req;
  logic csr_we;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;

  vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .ld_req_valid(ld_req_valid),
    .ld_req_ready(ld_req_ready),
    .ld_req_seq(ld_req_seq),
    .ld_req_beat(ld_req_beat),
    .ld_req_last(ld_req_last),
    .ld_req_mode(ld_req_mode),
    .ld_req_eew(ld_req_eew),
    .ld_req_vd(ld_req_vd),
    .ld_req_base(ld_req_base),
    .ld_req_offset(ld_req_offset),
    .ld_req_be(ld_req_be),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_seq(st_req_seq),
    .st_req_beat(st_req_beat),
    .st_req_last(st_req_last),
    .st_req_mode(st_req_mode),
    .st_req_eew(st_req_eew),
    .st_req_base(st_req_base),
    .st_req_offset(st_req_offset),
    .st_req_be(st_req_be),
    .st_req_data(st_req_data),
    .req_flush(req_flush),
    .ld_rsp_valid(ld_rsp_valid),
    .ld_rsp_seq(ld_rsp_seq),
    .ld_rsp_beat(ld_rsp_beat),
    .ld_rsp_vd(ld_rsp_vd),
    .ld_rsp_be(ld_rsp_be),
    .ld_rsp_data(ld_rsp_data),
    .cpl_valid(cpl_valid),
    .cpl_seq(cpl_seq),
    .cpl_store(cpl_store),
    .cpl_fault(cpl_fault),
    .cpl_cause(cpl_cause),
    .cpl_element(cpl_element),
    .cpl_address(cpl_address),
    .cpl_error(cpl_error),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Run options
  string test_name;
  bit trace;
  int seed;
  realtime period_ns;

  // Clocks
  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #3.7;
    forever #10 tck = ~tck;
  end

  // Errors
  int errors;
  int cycle;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  localparam bit [1:0] PARITY_GOOD = 2'd0;
  localparam bit [1:0] PARITY_BAD = 2'd1;
  localparam bit [1:0] PARITY_UNKNOWN = 2'd2;
  localparam bit [1:0] ERROR_EITHER = 2'd2;

  typedef struct packed {
    bit valid;
    bit [1:0] cause;
    bit [5:0] element;
    bit [31:0] address;
    int beat;
    int lane;
  } fault_t;

  // ------------------------------------------------------------------
  // Reference model: TCM image, program items and expected results
  // ------------------------------------------------------------------

  class TcmModel;
    int problems;

    function void note(string message);
      problems++;
      $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    // Pseudo-random numbers. We keep our own generator so that a run repeats exactly on
    // netlists, which reseed $urandom.
    bit [63:0] rng_state;

    function bit [31:0] rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit [127:0] rand128();
      return {rand32(), rand32(), rand32(), rand32()};
    endfunction

    // TCM image
    bit [7:0] mem_data [32768];
    bit mem_known [32768];
    bit [1:0] mem_parity [16384];
    bit mem_inject;

    function void mem_forget();
      for (int k = 0; k < 32768; k++) mem_known[k] = 1'b0;
      for (int k = 0; k < 16384; k++) mem_parity[k] = PARITY_UNKNOWN;
    endfunction

    function bit in_window(bit [31:0] address);
      return address[31:15] == TCM_BASE[31:15];
    endfunction

    function void mem_read(bit [31:0] address, bit [3:0] enables, output bit [31:0] value,
                           output bit [3:0] known, output bit [1:0] error);
      int offset = int'(address[14:0]);
      value = '0;
      known = '0;
      error = 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (enables[k]) begin
          value[8*k +: 8] = mem_data[offset + k];
          known[k] = mem_known[offset + k];
        end
      end
      for (int half = 0; half < 2; half++) begin
        bit [1:0] state = mem_parity[offset / 2 + half];
        if (state == PARITY_BAD && enables[2*half +: 2] != 2'b00) begin
          error = 2'd1;
          return;
        end
        if (state != PARITY_GOOD) error = ERROR_EITHER;
      end
    endfunction

    function void mem_write(bit [31:0] address, bit [3:0] enables, bit [31:0] value);
      int offset = int'(address[14:0]);
      for (int k = 0; k < 4; k++) begin
        if (enables[k]) begin
          mem_data[offset + k] = value[8*k +: 8];
          mem_known[offset + k] = 1'b1;
        end
      end
      for (int half = 0; half < 2; half++) begin
        int index = offset / 2 + half;
        if (mem_inject) mem_parity[index] = PARITY_BAD;
        else if (enables == 4'hF) mem_parity[index] = PARITY_GOOD;
        else if (enables[2*half +: 2] == 2'b11 && mem_parity[index] != PARITY_GOOD)
          // A fully rewritten bad halfword may keep or lose its inverted parity.
          mem_parity[index] = PARITY_UNKNOWN;
      end
    endfunction

    // Program items in execution order

    int n_items;
    bit [3:0] next_tag;

    bit it_store [MAX_ITEMS];
    bit [1:0] it_mode [MAX_ITEMS];
    bit [1:0] it_eew [MAX_ITEMS];
    bit [4:0] it_vd [MAX_ITEMS];
    bit [31:0] it_base [MAX_ITEMS];
    bit [3:0] it_tag [MAX_ITEMS];
    int it_beats [MAX_ITEMS];
    int it_first [MAX_ITEMS];
    bit it_restart [MAX_ITEMS];
    bit it_flushed [MAX_ITEMS];
    bit [15:0] it_be [MAX_ITEMS][16];
    bit [127:0] it_offset [MAX_ITEMS][16];
    bit [127:0] it_data [MAX_ITEMS][16];
    int it_gap [MAX_ITEMS][16];
    int it_handshake [MAX_ITEMS][16];
    int it_number [MAX_ITEMS];
    int instructions;

    fault_t it_fault [MAX_ITEMS];

    // Expected responses and completions
    int n_rsp;
    bit [3:0] er_seq [MAX_RSP];
    bit [1:0] er_beat [MAX_RSP];
    bit [19:0] er_vd [MAX_RSP];
    bit [15:0] er_be [MAX_RSP];
    bit [15:0] er_known [MAX_RSP];
    bit [127:0] er_data [MAX_RSP];
    int er_item [MAX_RSP];
    int er_memory_beat [MAX_RSP];

    int n_cpl;
    bit [3:0] ec_seq [MAX_CPL];
    bit ec_store [MAX_CPL];
    bit ec_fault [MAX_CPL];
    bit [1:0] ec_cause [MAX_CPL];
    bit [5:0] ec_element [MAX_CPL];
    bit [31:0] ec_address [MAX_CPL];
    bit [1:0] ec_error [MAX_CPL];
    int ec_item [MAX_CPL];
    int ec_rsp_end [MAX_CPL];

    function int beats_for(bit [1:0] mode);
      case (mode)
        MODE_SEG2: return 8;
        MODE_SEG4: return 16;
        default: return 4;
      endcase
    endfunction

    function int fields_for(bit [1:0] mode);
      case (mode)
        MODE_SEG2: return 2;
        MODE_SEG4: return 4;
        default: return 1;
      endcase
    endfunction

    function bit is_seg(bit [1:0] mode);
      return mode == MODE_SEG2 || mode == MODE_SEG4;
    endfunction

    function bit unsupported_pair(int i);
      if (it_eew[i] == 2'd3) return 1'b1;
      if (it_mode[i] != MODE_UNIT && it_eew[i] != EEW_32) return 1'b1;
      return it_store[i] && is_seg(it_mode[i]);
    endfunction

    function bit [31:0] lane_address(int i, int j, int l);
      int fields;
      int q;
      int r;
      case (it_mode[i])
        MODE_UNIT: return it_base[i] + 32'(16 * j + 4 * l);
        MODE_INDEX: return it_base[i] + it_offset[i][j][32*l +: 32];
        default: begin
          fields = fields_for(it_mode[i]);
          q = j / fields;
          r = j % fields;
          return it_base[i] + 32'(4 * (fields * (4 * q + l) + (l + r) % fields));
        end
      endcase
    endfunction

    function bit [4:0] lane_register(int i, int j, int l);
      int fields = fields_for(it_mode[i]);
      if (is_seg(it_mode[i])) return it_vd[i] + 5'((l + j % fields) % fields);
      return it_vd[i];
    endfunction

    function bit [1:0] response_beat(int i, int j);
      if (is_seg(it_mode[i])) return 2'(j / fields_for(it_mode[i]));
      return 2'(j);
    endfunction

    // Element checks

    function bit [1:0] unit_cause(int i, int j, int element);
      if (unsupported_pair(i)) return CAUSE_UNSUPPORTED;
      if (it_base[i][1:0] != 2'b00) return CAUSE_MISALIGNED;
      for (int k = 0; k < 16; k++)
        if (it_be[i][j][k] && ((16 * j + k) >> it_eew[i]) == element
            && !in_window(it_base[i] + 32'(16 * j + k)))
          return CAUSE_WINDOW;
      return CAUSE_NONE;
    endfunction

    function bit [1:0] index_cause(int i, int j, int l);
      bit [31:0] address = lane_address(i, j, l);
      if (unsupported_pair(i)) return CAUSE_UNSUPPORTED;
      if (address[1:0] != 2'b00) return CAUSE_MISALIGNED;
      for (int k = 0; k < 4; k++)
        if (it_be[i][j][4*l + k] && !in_window(address + 32'(k))) return CAUSE_WINDOW;
      return CAUSE_NONE;
    endfunction

    function bit [1:0] segment_cause(int i, int segment, bit [3:0] enables);
      int fields = fields_for(it_mode[i]);
      bit [31:0] word;
      if (unsupported_pair(i)) return CAUSE_UNSUPPORTED;
      if (it_base[i][1:0] != 2'b00) return CAUSE_MISALIGNED;
      for (int f = 0; f < fields; f++) begin
        word = it_base[i] + 32'(4 * (fields * segment + f));
        for (int k = 0; k < 4; k++)
          if (enables[k] && !in_window(word + 32'(k))) return CAUSE_WINDOW;
      end
      return CAUSE_NONE;
    endfunction

    function bit element_active(int i, int j, int element);
      for (int k = 0; k < 16; k++)
        if (it_be[i][j][k] && ((16 * j + k) >> it_eew[i]) == element) return 1'b1;
      return 1'b0;
    endfunction

    function fault_t check_item(int i);
      fault_t fault = '0;
      bit [1:0] cause;
      int fields = fields_for(it_mode[i]);
      if (it_mode[i] == MODE_UNIT) begin
        for (int j = it_first[i]; j < it_beats[i]; j++)
          for (int element = (16 * j) >> it_eew[i]; element <= (16 * j + 15) >> it_eew[i]; element++) begin
            if (!element_active(i, j, element)) continue;
            cause = unit_cause(i, j, element);
            if (cause != CAUSE_NONE) begin
              fault.valid = 1'b1;
              fault.cause = cause;
              fault.element = 6'(element);
              fault.address = it_base[i] + 32'(element << it_eew[i]);
              fault.beat = j;
              return fault;
            end
          end
      end else if (it_mode[i] == MODE_INDEX) begin
        for (int j = it_first[i]; j < it_beats[i]; j++)
          for (int l = 0; l < 4; l++) begin
            if (it_be[i][j][4*l +: 4] == 4'h0) continue;
            cause = index_cause(i, j, l);
            if (cause != CAUSE_NONE) begin
              fault.valid = 1'b1;
              fault.cause = cause;
              fault.element = 6'(4 * j + l);
              fault.address = lane_address(i, j, l);
              fault.beat = j;
              fault.lane = l;
              return fault;
            end
          end
      end else begin
        for (int q = it_first[i] / fields; q < it_beats[i] / fields; q++)
          for (int l = 0; l < 4; l++) begin
            bit [3:0] enables = it_be[i][fields * q][4*l +: 4];
            if (enables == 4'h0) continue;
            cause = segment_cause(i, 4 * q + l, enables);
            if (cause != CAUSE_NONE) begin
              fault.valid = 1'b1;
              fault.cause = cause;
              fault.element = 6'(4 * q + l);
              fault.address = it_base[i] + 32'(4 * fields * (4 * q + l));
              fault.beat = fields * q;
              fault.lane = l;
              return fault;
            end
          end
      end
      return fault;
    endfunction

    // Byte enables that take effect in beat j, or -1 when the beat takes none
    function int kept_enables(int i, int j, fault_t fault);
      bit [15:0] be = it_be[i][j];
      int fields = fields_for(it_mode[i]);
      if (!fault.valid) return int'(be);
      if (it_mode[i] == MODE_UNIT) begin
        if (j > fault.beat) return -1;
        if (j == fault.beat)
          for (int k = 0; k < 16; k++)
            if (((16 * j + k) >> it_eew[i]) >= fault.element) be[k] = 1'b0;
        return int'(be);
      end
      if (it_mode[i] == MODE_INDEX) begin
        if (j > fault.beat) return -1;
        if (j == fault.beat) be &= 16'((1 << (4 * fault.lane)) - 1);
        return int'(be);
      end
      if (j >= fault.beat + fields) return -1;
      if (j >= fault.beat) be &= 16'((1 << (4 * fault.lane)) - 1);
      return int'(be);
    endfunction

    function void execute_item(int i);
      fault_t fault = check_item(i);
      bit [1:0] error = 2'd0;
      it_fault[i] = fault;
      for (int j = it_first[i]; j < it_beats[i]; j++) begin
        int kept = kept_enables(i, j, fault);
        bit [15:0] be;
        if (kept < 0) continue;
        be = 16'(kept);
        if (it_store[i]) begin
          for (int l = 0; l < 4; l++)
            if (be[4*l +: 4] != 4'h0) mem_write(lane_address(i, j, l), be[4*l +: 4], it_data[i][j][32*l +: 32]);
        end else begin
          er_seq[n_rsp] = it_tag[i];
          er_beat[n_rsp] = response_beat(i, j);
          er_be[n_rsp] = be;
          er_data[n_rsp] = '0;
          er_known[n_rsp] = '0;
          er_item[n_rsp] = i;
          er_memory_beat[n_rsp] = j;
          for (int l = 0; l < 4; l++) begin
            bit [31:0] value;
            bit [3:0] known;
            bit [1:0] lane_error;
            er_vd[n_rsp][5*l +: 5] = lane_register(i, j, l);
            if (be[4*l +: 4] == 4'h0) continue;
            mem_read(lane_address(i, j, l), be[4*l +: 4], value, known, lane_error);
            er_data[n_rsp][32*l +: 32] = value;
            er_known[n_rsp][4*l +: 4] = known;
            if (lane_error == 2'd1 || error == 2'd1) error = 2'd1;
            else if (lane_error == ERROR_EITHER) error = ERROR_EITHER;
          end
          n_rsp++;
        end
      end
      ec_seq[n_cpl] = it_tag[i];
      ec_store[n_cpl] = it_store[i];
      ec_fault[n_cpl] = fault.valid;
      ec_cause[n_cpl] = fault.valid ? fault.cause : 2'd0;
      ec_element[n_cpl] = fault.valid ? fault.element : 6'd0;
      ec_address[n_cpl] = fault.valid ? fault.address : 32'd0;
      ec_error[n_cpl] = it_store[i] ? 2'd0 : error;
      ec_item[n_cpl] = i;
      ec_rsp_end[n_cpl] = n_rsp;
      n_cpl++;
    endfunction

    function void copy_item(int from, int to);
      it_store[to] = it_store[from];
      it_mode[to] = it_mode[from];
      it_eew[to] = it_eew[from];
      it_vd[to] = it_vd[from];
      it_base[to] = it_base[from];
      it_tag[to] = it_tag[from];
      it_number[to] = it_number[from];
      it_beats[to] = it_beats[from];
      it_first[to] = it_first[from];
      it_restart[to] = it_restart[from];
      it_flushed[to] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        it_be[to][j] = it_be[from][j];
        it_offset[to][j] = it_offset[from][j];
        it_data[to][j] = it_data[from][j];
        it_gap[to][j] = it_gap[from][j];
        it_handshake[to][j] = -1;
      end
    endfunction

    // The core's restart: same tag from the restart beat, with done and faulting elements off
    function void make_restart(int i, int again);
      fault_t fault = it_fault[i];
      int fields = fields_for(it_mode[i]);
      copy_item(i, again);
      it_restart[again] = 1'b1;
      it_first[again] = fault.beat;
      it_gap[again][fault.beat] = 0;
      if (it_mode[i] == MODE_UNIT) begin
        for (int j = fault.beat; j < it_beats[i]; j++)
          for (int element = (16 * j) >> it_eew[i]; element <= (16 * j + 15) >> it_eew[i]; element++) begin
            if (!element_active(i, j, element)) continue;
            if (element < fault.element || unit_cause(i, j, element) != CAUSE_NONE)
              for (int k = 0; k < 16; k++)
                if (((16 * j + k) >> it_eew[i]) == element) it_be[again][j][k] = 1'b0;
          end
      end else if (it_mode[i] == MODE_INDEX) begin
        for (int j = fault.beat; j < it_beats[i]; j++)
          for (int l = 0; l < 4; l++)
            if (it_be[i][j][4*l +: 4] != 4'h0
                && (4 * j + l < fault.element || index_cause(i, j, l) != CAUSE_NONE))
              it_be[again][j][4*l +: 4] = 4'h0;
      end else begin
        for (int q = fault.beat / fields; q < it_beats[i] / fields; q++)
          for (int l = 0; l < 4; l++) begin
            bit [3:0] enables = it_be[i][fields * q][4*l +: 4];
            if (enables != 4'h0 && (4 * q + l < fault.element || segment_cause(i, 4 * q + l, enables) != CAUSE_NONE))
              for (int j = fields * q; j < fields * q + fields; j++) it_be[again][j][4*l +: 4] = 4'h0;
          end
      end
    endfunction

    // Building programs: new_item fills slot n_items with defaults, push_item executes it.
    function int new_item(bit store, bit [1:0] mode, bit [1:0] eew, bit [4:0] vd, bit [31:0] base);
      int i = n_items;
      it_store[i] = store;
      it_mode[i] = mode;
      it_eew[i] = eew;
      it_vd[i] = vd;
      it_base[i] = base;
      it_beats[i] = beats_for(mode);
      it_first[i] = 0;
      it_restart[i] = 1'b0;
      it_flushed[i] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        it_be[i][j] = 16'hFFFF;
        it_offset[i][j] = '0;
        it_data[i][j] = rand128();
        it_gap[i][j] = 0;
        it_handshake[i][j] = -1;
      end
      return i;
    endfunction

    function void push_item();
      int i = n_items;
      if (n_items + 2 >= MAX_ITEMS || n_rsp + 32 >= MAX_RSP || n_cpl + 2 >= MAX_CPL) begin
        note("program tables full");
        return;
      end
      it_tag[i] = next_tag;
      it_number[i] = instructions;
      next_tag++;
      instructions++;
      execute_item(i);
      n_items++;
      if (it_fault[i].valid) begin
        make_restart(i, n_items);
        execute_item(n_items);
        n_items++;
      end
    endfunction

    function void push_unit(bit store, bit [1:0] eew, bit [31:0] base, bit [15:0] be, int gap);
      int i = new_item(store, MODE_UNIT, eew, 5'(rand_range(0, 31)), base);
      for (int j = 0; j < 4; j++) it_be[i][j] = be;
      it_gap[i][0] = gap;
      push_item();
    endfunction

    // Full-word stores over [base, base + bytes)
    function void fill_region(bit [31:0] base, int bytes);
      for (int offset = 0; offset < bytes; offset += 64) push_unit(1'b1, EEW_32, base + 32'(offset), 16'hFFFF, 0);
    endfunction
  endclass

  TcmModel model;
  int released;

  // ------------------------------------------------------------------
  // Drivers, monitor and the core's flush
  // ------------------------------------------------------------------

  int drive_item [2];
  int drive_beat [2];
  int drive_gap [2];
  bit drive_valid [2];
  int drive_scan [2];

  int rsp_ptr;
  int cpl_ptr;

  int handshakes [2];
  int first_handshake [2];
  int last_handshake [2];
  int first_response;
  int last_response;
  int max_latency;
  bit check_latency;

  bit flush_pending;
  int flush_item;
  int flush_wait;
  bit flush_pulse;
  bit flush_hold;
  int flush_delay_max;
  bit spurious_flush;
  int faults_seen;

  bit discard_request;
  bit boot_done;
  int reset_edges;
  int release_edges;
  bit expect_ready_after_reset;
  bit readies_must_be_low;

  int csr_req_edges;
  bit csr_ack_seen;
  bit [31:0] csr_ack_data;
  bit csr_ack_last;

  function automatic bit may_start(int i);
    int oldest;
    if (model.it_restart[i] && !model.it_flushed[i - 1]) return 1'b0;
    if (cpl_ptr >= model.n_cpl) return 1'b1;
    oldest = model.ec_item[cpl_ptr];
    if (oldest > i) return 1'b1;
    return model.it_number[i] - model.it_number[oldest] <= 7;
  endfunction

  function automatic int next_item_of(int port, int from);
    for (int i = from; i < released; i++)
      if (model.it_store[i] == port[0]) return i;
    return -1;
  endfunction

  task automatic drive_port(int port, bit ready);
    int i;
    if (drive_valid[port] && ready) begin
      i = drive_item[port];
      model.it_handshake[i][drive_beat[port]] = cycle;
      handshakes[port]++;
      if (first_handshake[port] < 0) first_handshake[port] = cycle;
      last_handshake[port] = cycle;
      drive_valid[port] = 1'b0;
      drive_beat[port]++;
      if (drive_beat[port] >= model.it_beats[i]) begin
        drive_item[port] = -1;
        drive_scan[port] = i + 1;
      end else begin
        drive_gap[port] = model.it_gap[i][drive_beat[port]];
      end
    end

    if (drive_item[port] < 0) begin
      i = next_item_of(port, drive_scan[port]);
      if (i >= 0 && may_start(i)) begin
        drive_item[port] = i;
        drive_beat[port] = model.it_first[i];
        drive_gap[port] = model.it_gap[i][model.it_first[i]];
      end
    end

    if (drive_item[port] >= 0 && !drive_valid[port]) begin
      if (drive_gap[port] > 0) drive_gap[port]--;
      else drive_valid[port] = 1'b1;
    end

    i = drive_item[port] < 0 ? 0 : drive_item[port];
    if (port == 0) begin
      ld_req_valid <= drive_valid[0];
      ld_req_seq <= drive_valid[0] ? model.it_tag[i] : 4'd0;
      ld_req_beat <= drive_valid[0] ? 4'(drive_beat[0]) : 4'd0;
      ld_req_last <= drive_valid[0] && drive_beat[0] == model.it_beats[i] - 1;
      ld_req_mode <= drive_valid[0] ? model.it_mode[i] : 2'd0;
      ld_req_eew <= drive_valid[0] ? model.it_eew[i] : 2'd0;
      ld_req_vd <= drive_valid[0] ? model.it_vd[i] : 5'd0;
      ld_req_base <= drive_valid[0] ? model.it_base[i] : 32'd0;
      ld_req_offset <= drive_valid[0] ? model.it_offset[i][drive_beat[0]] : 128'd0;
      ld_req_be <= drive_valid[0] ? model.it_be[i][drive_beat[0]] : 16'd0;
    end else begin
      st_req_valid <= drive_valid[1];
      st_req_seq <= drive_valid[1] ? model.it_tag[i] : 4'd0;
      st_req_beat <= drive_valid[1] ? 4'(drive_beat[1]) : 4'd0;
      st_req_last <= drive_valid[1] && drive_beat[1] == model.it_beats[i] - 1;
      st_req_mode <= drive_valid[1] ? model.it_mode[i] : 2'd0;
      st_req_eew <= drive_valid[1] ? model.it_eew[i] : 2'd0;
      st_req_base <= drive_valid[1] ? model.it_base[i] : 32'd0;
      st_req_offset <= drive_valid[1] ? model.it_offset[i][drive_beat[1]] : 128'd0;
      st_req_be <= drive_valid[1] ? model.it_be[i][drive_beat[1]] : 16'd0;
      st_req_data <= drive_valid[1] ? model.it_data[i][drive_beat[1]] : 128'd0;
    end
  endtask

  function automatic void abandon_ports(int rewind);
    for (int port = 0; port < 2; port++) begin
      drive_item[port] = -1;
      drive_valid[port] = 1'b0;
      drive_scan[port] = rewind;
    end
  endfunction

  function automatic void check_response();
    int e = rsp_ptr;
    bit bad = 1'b0;
    if (e >= model.n_rsp) begin
      fail($sformatf("unexpected response seq %0d beat %0d be %h data %032h", ld_rsp_seq, ld_rsp_beat,
                     ld_rsp_be, ld_rsp_data));
      return;
    end
    rsp_ptr++;
    if (ld_rsp_seq != model.er_seq[e] || ld_rsp_beat != model.er_beat[e] || ld_rsp_be != model.er_be[e]) bad = 1'b1;
    for (int k = 0; k < 16; k++)
      if (model.er_be[e][k] && model.er_known[e][k] && ld_rsp_data[8*k +: 8] != model.er_data[e][8*k +: 8]) bad = 1'b1;
    for (int l = 0; l < 4; l++)
      if (ld_rsp_vd[5*l +: 5] != model.er_vd[e][5*l +: 5] && (model.er_be[e][4*l +: 4] != 4'h0 || ld_rsp_vd[5*l +: 5] != 5'd0))
        bad = 1'b1;
    if (bad)
      fail($sformatf("response %0d (item %0d memory beat %0d): expected seq %0d beat %0d vd %h be %h data %032h known %h, seen seq %0d beat %0d vd %h be %h data %032h",
                     e, model.er_item[e], model.er_memory_beat[e], model.er_seq[e], model.er_beat[e], model.er_vd[e], model.er_be[e],
                     model.er_data[e], model.er_known[e], ld_rsp_seq, ld_rsp_beat, ld_rsp_vd, ld_rsp_be,
                     ld_rsp_data));
    if (first_response < 0) first_response = cycle;
    last_response = cycle;
    begin
      int shake = model.it_handshake[model.er_item[e]][model.er_memory_beat[e]];
      if (shake >= 0) begin
        int latency = cycle - shake;
        if (check_latency) begin
          if (latency > max_latency) max_latency = latency;
          if (latency > 7)
            fail($sformatf("load latency %0d cycles for seq %0d memory beat %0d (handshake at cycle %0d)",
                           latency, model.er_seq[e], model.er_memory_beat[e], shake));
        end
      end
    end
  endfunction

  function automatic void check_completion();
    int c = cpl_ptr;
    bit bad = 1'b0;
    if (c >= model.n_cpl) begin
      fail($sformatf("unexpected completion seq %0d store %0d fault %0d", cpl_seq, cpl_store, cpl_fault));
      return;
    end
    cpl_ptr++;
    if (cpl_seq != model.ec_seq[c] || cpl_store != model.ec_store[c] || cpl_fault != model.ec_fault[c] || cpl_cause != model.ec_cause[c])
      bad = 1'b1;
    if (cpl_element != model.ec_element[c] || cpl_address != model.ec_address[c]) begin
      // A seg store has no segment numbering of its own: its element may also be counted as a
      // unit-stride lane, at that lane's address.
      int i = model.ec_item[c];
      fault_t fault = model.it_fault[i];
      if (!(model.it_store[i] && model.is_seg(model.it_mode[i]) && fault.valid
            && cpl_element == 6'(4 * fault.beat + fault.lane)
            && cpl_address == model.it_base[i] + 32'(16 * fault.beat + 4 * fault.lane)))
        bad = 1'b1;
    end
    if (model.ec_error[c] != ERROR_EITHER && cpl_error != model.ec_error[c][0]) bad = 1'b1;
    if (bad)
      fail($sformatf("completion %0d (item %0d): expected seq %0d store %0d fault %0d cause %0d element %0d address %h error %0d, seen seq %0d store %0d fault %0d cause %0d element %0d address %h error %0d",
                     c, model.ec_item[c], model.ec_seq[c], model.ec_store[c], model.ec_fault[c], model.ec_cause[c], model.ec_element[c], model.ec_address[c],
                     model.ec_error[c], cpl_seq, cpl_store, cpl_fault, cpl_cause, cpl_element, cpl_address, cpl_error));
    if (!model.ec_store[c] && rsp_ptr < model.ec_rsp_end[c])
      fail($sformatf("load seq %0d completed before its last response beat (%0d of its beats outstanding)",
                     model.ec_seq[c], model.ec_rsp_end[c] - rsp_ptr));
    if (cpl_fault && model.ec_fault[c]) begin
      faults_seen++;
      flush_pending = 1'b1;
      flush_item = model.ec_item[c];
      flush_wait = model.rand_range(0, flush_delay_max);
    end
  endfunction

  function automatic void check_zero_fields();
    if (!ld_rsp_valid && (ld_rsp_seq != 0 || ld_rsp_beat != 0 || ld_rsp_vd != 0 || ld_rsp_be != 0 || ld_rsp_data != 0))
      fail("load response fields not 0 while ld_rsp_valid is low");
    for (int k = 0; k < 16; k++)
      if (!ld_rsp_be[k] && ld_rsp_data[8*k +: 8] != 8'd0)
        fail($sformatf("ld_rsp_data byte %0d not 0 with its enable low", k));
    if (!cpl_valid && (cpl_seq != 0 || cpl_store || cpl_fault || cpl_cause != 0 || cpl_element != 0
                       || cpl_address != 0 || cpl_error))
      fail("completion fields not 0 while cpl_valid is low");
    if (!cpl_fault && (cpl_cause != 0 || cpl_element != 0 || cpl_address != 0))
      fail("cause, element or address not 0 while cpl_fault is low");
    if (!csr_ack && csr_rdata != 0) fail("csr_rdata not 0 while csr_ack is low");
  endfunction

  function automatic void check_register_port(bit quiet);
    if (csr_ack) begin
      if (!csr_req) fail("csr_ack without a request");
      else if (csr_req_edges < 2 || csr_req_edges > 3)
        fail($sformatf("csr_ack %0d cycles after the request was first sampled", csr_req_edges));
      if (csr_ack_last) fail("csr_ack high for two cycles");
      csr_ack_seen = 1'b1;
      csr_ack_data = csr_rdata;
    end else if (csr_req && csr_req_edges >= 3 && !quiet) begin
      fail("csr request not acknowledged within three cycles");
    end
    csr_ack_last = csr_ack;
    if (csr_req && !csr_ack && !quiet) csr_req_edges++;
    else if (!csr_req || csr_ack || quiet) csr_req_edges = csr_req && !csr_ack ? 1 : 0;
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit flush_now;
    bit ld_ready;
    bit st_ready;
    ld_ready = ld_req_ready;
    st_ready = st_req_ready;
    cycle++;

    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end
    if (reset_edges >= 2) boot_done = 1'b1;
    // In test mode rst_n reaches the flops without the two synchronizer edges.
    in_reset = !rst_n || release_edges <= (test_mode ? 0 : 2);

    if (trace)
      $display("trace %0d: rst %b ld %b/%b seq %0d beat %0d | st %b/%b seq %0d beat %0d | rsp %b seq %0d beat %0d be %h | cpl %b seq %0d st %b fault %b | flush %b csr %b/%b",
               cycle, rst_n, ld_req_valid, ld_ready, ld_req_seq, ld_req_beat, st_req_valid, st_ready, st_req_seq,
               st_req_beat, ld_rsp_valid, ld_rsp_seq, ld_rsp_beat, ld_rsp_be, cpl_valid, cpl_seq, cpl_store, cpl_fault,
               req_flush, csr_req, csr_ack);

    if (boot_done) begin
      if (in_reset) begin
        if (ld_ready || st_ready || csr_ack)
          fail($sformatf("ready or ack high in reset (ld %0d st %0d ack %0d)", ld_ready, st_ready, csr_ack));
        if (!(!rst_n && reset_edges == 1) && (ld_rsp_valid || cpl_valid))
          fail("response or completion valid in reset");
        if (!(!rst_n && reset_edges == 1)) check_zero_fields();
        csr_req_edges = 0;
        csr_ack_last = 1'b0;
      end else begin
        if (release_edges == (test_mode ? 1 : 3) && expect_ready_after_reset && !(ld_ready && st_ready))
          fail($sformatf("ready low in the first cycle after reset (ld %0d st %0d)", ld_ready, st_ready));
        if (readies_must_be_low && (ld_ready || st_ready)) fail("ready high while MBIST runs");
        check_zero_fields();
        check_register_port(1'b0);
        if (ld_rsp_valid) check_response();
        if (cpl_valid) check_completion();
      end
    end
    if (rst_n) reset_edges = 0;

    if (discard_request) begin
      discard_request = 1'b0;
      abandon_ports(released);
      rsp_ptr = model.n_rsp;
      cpl_ptr = model.n_cpl;
      flush_pending = 1'b0;
      flush_pulse = 1'b0;
      req_flush <= 1'b0;
    end

    // The core's flush after a fault completion
    flush_now = 1'b0;
    if (flush_pulse) begin
      req_flush <= 1'b0;
      flush_pulse = 1'b0;
    end else if (flush_pending && !flush_hold) begin
      if (flush_wait > 0) begin
        flush_wait--;
      end else begin
        req_flush <= 1'b1;
        flush_pulse = 1'b1;
        flush_now = 1'b1;
        flush_pending = 1'b0;
        model.it_flushed[flush_item] = 1'b1;
        abandon_ports(flush_item + 1);
      end
    end else if (spurious_flush) begin
      spurious_flush = 1'b0;
      req_flush <= 1'b1;
      flush_pulse = 1'b1;
    end

    // Ports stay idle in the cycle of the flush pulse.
    if (flush_now) begin
      ld_req_valid <= 1'b0;
      st_req_valid <= 1'b0;
    end else begin
      drive_port(0, ld_ready);
      drive_port(1, st_ready);
    end
  end

  // ------------------------------------------------------------------
  // Test sequencing helpers
  // ------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic release_items();
    @(negedge clk);
    released = model.n_items;
  endtask

  // Waits until every expected response and completion has been seen
  task automatic wait_done(int limit, string what);
    int waited = 0;
    @(negedge clk);
    while ((rsp_ptr < model.n_rsp || cpl_ptr < model.n_cpl || drive_item[0] >= 0 || drive_item[1] >= 0
            || next_item_of(0, drive_scan[0]) >= 0 || next_item_of(1, drive_scan[1]) >= 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: timed out with %0d responses and %0d completions outstanding (next completion seq %0d)",
                     what, model.n_rsp - rsp_ptr, model.n_cpl - cpl_ptr, cpl_ptr < model.n_cpl ? model.ec_seq[cpl_ptr] : -1));
  endtask

  task automatic run_items(string what, int limit = 20000);
    release_items();
    wait_done(limit, what);
  endtask

  task automatic reset_stream_figures();
    @(negedge clk);
    for (int port = 0; port < 2; port++) begin
      first_handshake[port] = -1;
      last_handshake[port] = -1;
      handshakes[port] = 0;
    end
    first_response = -1;
    last_response = -1;
  endtask

  // Register port
  task automatic csr_access(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = write ? wdata : 32'd0;
    csr_ack_seen = 1'b0;
    do begin
      @(negedge clk);
      waited++;
    end while (!csr_ack_seen && waited < 20 && rst_n);
    rdata = csr_ack_data;
    if (!csr_ack_seen && rst_n) fail($sformatf("no acknowledge for register %h", address));
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 8'd0;
    csr_wdata = 32'd0;
    @(negedge clk);
  endtask

  task automatic csr_write(bit [7:0] address, bit [31:0] value);
    bit [31:0] ignored;
    csr_access(1'b1, address, value, ignored);
  endtask

  task automatic csr_read(bit [7:0] address, output bit [31:0] value);
    csr_access(1'b0, address, 32'd0, value);
  endtask

  task automatic csr_expect(bit [7:0] address, bit [31:0] mask, bit [31:0] wanted, string what);
    bit [31:0] value;
    csr_read(address, value);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, wanted, mask));
  endtask

  // Polls STATUS until (value & mask) == wanted; returns the clk cycle of the answering acknowledge
  task automatic wait_status(bit [31:0] mask, bit [31:0] wanted, int limit, string what, output int seen_at);
    bit [31:0] value;
    int start = cycle;
    seen_at = -1;
    while (cycle - start < limit) begin
      csr_read(CSR_STATUS, value);
      if ((value & mask) == wanted) begin
        seen_at = cycle - 1;
        return;
      end
    end
    fail($sformatf("%s: STATUS stayed %h (mask %h, wanted %h)", what, value, mask, wanted));
  endtask

  task automatic wait_idle(string what);
    int ignored;
    wait_status(32'h1, 32'h1, 4000, what, ignored);
  endtask

  // TAP
  int tap_update_cycle;

  task automatic tap_step(bit mode_select, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int count);
    bit ignored;
    repeat (count) tap_step(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    bit ignored;
    repeat (5) tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through a scan and back; captured bits come out least significant first.
  task automatic tap_scan(bit ir, int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    tap_update_cycle = cycle;
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  // The same scan with a stop in Pause after the first 'pause_at' bits, or with no Shift state
  // at all when 'length' is 0
  task automatic tap_scan_paused(bit ir, int length, int pause_at, bit [63:0] data_in, output bit [63:0] data_out);
    bit bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    if (length == 0) begin
      tap_step(1'b1, 1'b0, bit_out);
    end else begin
      tap_step(1'b0, 1'b0, bit_out);
      for (int k = 0; k < length; k++) begin
        tap_step(k == length - 1 || k == pause_at - 1, data_in[k], bit_out);
        data_out[k] = bit_out;
        if (k == pause_at - 1 && k != length - 1) begin
          repeat (2) tap_step(1'b0, 1'b0, bit_out);
          tap_step(1'b1, 1'b0, bit_out);
          tap_step(1'b0, 1'b0, bit_out);
        end
      end
    end
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    tap_update_cycle = cycle;
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(bit [3:0] code);
    bit [63:0] captured;
    tap_scan(1'b1, 4, 64'(code), captured);
    if (captured[3:0] != 4'b0101) fail($sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_read_idcode(string what);
    bit [63:0] value;
    tap_data(32, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("%s: IDCODE reads %h", what, value[31:0]));
  endtask

  task automatic tap_mbist_status(output bit [11:0] status);
    bit [63:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 64'h0, value);
    status = value[11:0];
  endtask

  task automatic tap_mbist_start();
    bit [63:0] value;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 64'h1, value);
  endtask

  // Resets
  task automatic clk_reset(int low_cycles, bit mid_cycle);
    @(posedge clk);
    #(period_ns * (mid_cycle ? 0.4 : 0.05));
    rst_n = 1'b0;
    @(negedge clk);
    discard_request = 1'b1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    model.next_tag = 4'd0;
    model.mem_inject = 1'b0;
  endtask

  // Marks the bytes of every store from item 'from' on as unknown
  function automatic void forget_stores(int from);
    for (int i = from; i < model.n_items; i++) begin
      if (!model.it_store[i]) continue;
      for (int j = model.it_first[i]; j < model.it_beats[i]; j++)
        for (int l = 0; l < 4; l++) begin
          bit [31:0] address = model.lane_address(i, j, l);
          if (!model.in_window(address) || address[1:0] != 2'b00) continue;
          for (int k = 0; k < 4; k++)
            if (model.it_be[i][j][4*l + k]) begin
              model.mem_known[int'(address[14:0]) + k] = 1'b0;
              model.mem_parity[int'(address[14:1]) + k / 2] = PARITY_UNKNOWN;
            end
        end
    end
  endfunction

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------


  function automatic bit [15:0] lane_enables(bit [3:0] lanes);
    bit [15:0] be = '0;
    for (int l = 0; l < 4; l++) if (lanes[l]) be[4*l +: 4] = 4'hF;
    return be;
  endfunction

  function automatic bit [15:0] random_lanes();
    return lane_enables(4'(model.rand32()));
  endfunction

  function automatic int small_gap();
    int roll = model.rand_range(0, 99);
    if (roll < 70) return 0;
    if (roll < 95) return model.rand_range(1, 4);
    return model.rand_range(5, 24);
  endfunction

  // Sustained load and store streams
  task automatic test_stream(bit masked);
    int figure;
    int i;
    model.fill_region(TCM_BASE, 4096);
    if (masked) model.fill_region(TCM_BASE + 32'h1000, 32'h4040);
    run_items("initial stores");
    wait_idle("before the stream");
    csr_write(CSR_LOAD_BEATS, 32'd0);
    csr_write(CSR_STORE_BEATS, 32'd0);

    for (int n = 0; n < 256; n++) begin
      void'(model.new_item(1'b0, MODE_UNIT, EEW_32, 5'(n % 32), TCM_BASE + 32'((n % 64) * 64)));
      model.push_item();
      i = model.new_item(1'b1, MODE_UNIT, masked ? EEW_8 : EEW_32, 5'd0, TCM_BASE + 32'h1010 + 32'(n * 64));
      if (masked)
        for (int j = 0; j < 4; j++)
          for (int l = 0; l < 4; l++) model.it_be[i][j][4*l + model.rand_range(0, 3)] = 1'b0;
      model.push_item();
    end
    reset_stream_figures();
    run_items("stream");
    figure = 0;
    for (int port = 0; port < 2; port++)
      if (last_handshake[port] - first_handshake[port] + 1 > figure)
        figure = last_handshake[port] - first_handshake[port] + 1;
    if (masked) $display("FIGURE masked_stream_cycles %0d", figure);
    else $display("FIGURE stream_cycles %0d", figure);
    if (handshakes[0] != 1024 || handshakes[1] != 1024)
      fail($sformatf("stream took %0d load and %0d store beats", handshakes[0], handshakes[1]));
    if (figure > 1024) fail($sformatf("stream of 1024 beats a port took %0d cycles", figure));

    wait_idle("after the stream");
    csr_expect(CSR_LOAD_BEATS, 32'hFFFF_FFFF, 32'd1024, "LOAD_BEATS after the stream");
    csr_expect(CSR_STORE_BEATS, 32'hFFFF_FFFF, 32'd1024, "STORE_BEATS after the stream");

    // Read back what the stream stored
    for (int n = 0; n < 256; n++) begin
      void'(model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd1, TCM_BASE + 32'h1010 + 32'(n * 64)));
      model.push_item();
    end
    run_items("read back");
  endtask

  // De-interleaving loads
  task automatic test_seg();
    int i;
    int first;
    int figure;
    bit [31:0] wanted [4];
    model.fill_region(TCM_BASE, 2048);
    for (int offset = 32'h100; offset < 32'h200; offset += 64) begin
      i = model.new_item(1'b1, MODE_UNIT, EEW_32, 5'd0, TCM_BASE + 32'(offset));
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < 4; l++) model.it_data[i][j][32*l +: 32] = TCM_BASE + 32'(offset + 16 * j + 4 * l);
      model.push_item();
    end
    run_items("initial stores");
    wait_idle("before the seg4 example");

    // Example of the interface description: seg4 from 0x2000_0100 into v8
    first = model.n_rsp;
    void'(model.new_item(1'b0, MODE_SEG4, EEW_32, 5'd8, 32'h2000_0100));
    model.push_item();
    wanted = '{32'h2000_0104, 32'h2000_0118, 32'h2000_012C, 32'h2000_0130};
    for (int l = 0; l < 4; l++)
      if (model.er_data[first + 1][32*l +: 32] != wanted[l] || model.er_vd[first + 1][5*l +: 5] != 5'(8 + (l + 1) % 4))
        fail($sformatf("model gives lane %0d of seg4 beat 1 as %h in v%0d", l, model.er_data[first + 1][32*l +: 32],
                       model.er_vd[first + 1][5*l +: 5]));
    reset_stream_figures();
    run_items("seg4 example");
    figure = last_response - first_response + 1;
    $display("FIGURE seg4_cycles %0d", figure);
    if (figure != 16) fail($sformatf("seg4 load gave its 16 response beats over %0d cycles", figure));

    // Two-field load of the same words
    void'(model.new_item(1'b0, MODE_SEG2, EEW_32, 5'd20, 32'h2000_0100));
    model.push_item();
    run_items("seg2 example");

    // Random seg loads with stores in between
    for (int n = 0; n < 60; n++) begin
      bit [1:0] mode = model.rand_range(0, 1) ? MODE_SEG4 : MODE_SEG2;
      int fields = model.fields_for(mode);
      int span = 64 * fields;
      if (model.rand_range(0, 3) == 0) begin
        i = model.new_item(1'b1, MODE_UNIT, bit'(model.rand_range(0, 1)) ? EEW_32 : EEW_8, 5'd0,
                     TCM_BASE + 32'(4 * model.rand_range(0, (2048 - 64) / 4)));
        for (int j = 0; j < 4; j++) begin
          model.it_be[i][j] = 16'(model.rand32());
          model.it_gap[i][j] = small_gap();
        end
        if (model.it_eew[i] == EEW_32)
          for (int j = 0; j < 4; j++) model.it_be[i][j] = lane_enables(4'(model.rand32()));
        model.push_item();
      end
      i = model.new_item(1'b0, mode, EEW_32, 5'(model.rand_range(0, 28)), TCM_BASE + 32'(4 * model.rand_range(0, (2048 - span) / 4)));
      for (int q = 0; q < 16 / 4; q++) begin
        bit [15:0] be = model.rand_range(0, 2) == 0 ? random_lanes() : 16'hFFFF;
        for (int r = 0; r < fields; r++) model.it_be[i][fields * q + r] = be;
      end
      for (int j = 0; j < model.it_beats[i]; j++) model.it_gap[i][j] = model.rand_range(0, 5) == 0 ? small_gap() : 0;
      model.push_item();
    end
    run_items("random seg loads");
  endtask

  // Load latency and store-to-load timing
  task automatic pair_at(int variant, int delay, bit [31:0] word);
    int store_item;
    int load_item;
    int place = variant % 4;
    bit load_first = variant >= 4;
    bit [15:0] be = lane_enables(4'b0001 << place);
    if (load_first) begin
      load_item = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd2, word - 32'(4 * place));
      for (int j = 1; j < 4; j++) model.it_be[load_item][j] = 16'h0;
      model.it_be[load_item][0] = be;
      model.it_gap[load_item][0] = delay < 0 ? -delay : 0;
      model.push_item();
    end
    store_item = model.new_item(1'b1, place == 3 ? MODE_INDEX : MODE_UNIT, place == 1 ? EEW_8 : EEW_32, 5'd0,
                          place == 3 ? word - 32'h40 : word - 32'(4 * place));
    for (int j = 1; j < 4; j++) model.it_be[store_item][j] = 16'h0;
    model.it_be[store_item][0] = place == 1 ? (16'h0002 << (4 * place)) : be;
    if (place == 3) model.it_offset[store_item][0] = {32'h40, 32'h40, 32'h40, 32'h40};
    model.it_gap[store_item][0] = load_first ? (delay > 0 ? delay : 0) : (delay < 0 ? -delay : 0);
    model.push_item();
    if (!load_first) begin
      load_item = model.new_item(1'b0, place == 2 ? MODE_INDEX : MODE_UNIT, EEW_32, 5'd3,
                           place == 2 ? word - 32'h80 : word - 32'(4 * place));
      for (int j = 1; j < 4; j++) model.it_be[load_item][j] = 16'h0;
      model.it_be[load_item][0] = place == 2 ? 16'hFFFF : be;
      if (place == 2) model.it_offset[load_item][0] = {32'h84, 32'h80, 32'h80, 32'h7C};
      model.it_gap[load_item][0] = delay > 0 ? delay : 0;
      model.push_item();
    end
    run_items($sformatf("store and load to %h, variant %0d, delay %0d", word, variant, delay), 400);
  endtask

  task automatic test_latency();
    model.fill_region(TCM_BASE, 4096);
    run_items("initial stores");
    wait_idle("before the latency loads");

    check_latency = 1'b1;
    max_latency = 0;
    for (int n = 0; n < 12; n++) begin
      int i = model.new_item(1'b0, MODE_UNIT, bit'(n % 2) ? EEW_8 : EEW_32, 5'(n), TCM_BASE + 32'(4 * model.rand_range(0, 1000)));
      model.it_gap[i][0] = 12;
      model.it_gap[i][2] = n % 3;
      model.push_item();
    end
    run_items("isolated loads");
    for (int n = 0; n < 48; n++) begin
      void'(model.new_item(1'b0, MODE_UNIT, EEW_32, 5'(n), TCM_BASE + 32'(64 * n)));
      model.push_item();
    end
    run_items("back-to-back loads");
    check_latency = 1'b0;
    $display("FIGURE load_latency_cycles %0d", max_latency);
    if (max_latency == 0) fail("no load latency was measured");

    for (int variant = 0; variant < 8; variant++)
      for (int delay = -4; delay <= 8; delay++)
        pair_at(variant, delay, TCM_BASE + 32'h800 + 32'(64 * (variant * 16 + delay + 4)) + 32'(4 * (variant % 4)));
  endtask

  // seg4 loads, each followed by four unit-stride stores, all free of conflicts
  task automatic test_seg_store_mix();
    int beats = 320;
    int figure = 0;
    wait_idle("before the seg4 and store mix");
    for (int n = 0; n < beats / 16; n++) begin
      void'(model.new_item(1'b0, MODE_SEG4, EEW_32, 5'(4 * (n % 8)), TCM_BASE + 32'h3000 + 32'(256 * (n % 4))));
      model.push_item();
      for (int k = 0; k < 4; k++) model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h4000 + 32'(64 * (4 * n + k)), 16'hFFFF, 0);
    end
    reset_stream_figures();
    run_items("seg4 loads beside stores");
    for (int port = 0; port < 2; port++)
      if (last_handshake[port] - first_handshake[port] + 1 > figure)
        figure = last_handshake[port] - first_handshake[port] + 1;
    $display("FIGURE seg_store_mix_cycles %0d", figure);
    if (handshakes[0] != beats || handshakes[1] != beats)
      fail($sformatf("seg4 and store mix took %0d load and %0d store beats", handshakes[0], handshakes[1]));
    if (figure > beats + SEG_STORE_MIX_SLACK)
      fail($sformatf("seg4 and store mix of %0d beats a port took %0d cycles", beats, figure));
  endtask

  // Ordering of loads and stores to one address
  task automatic test_order();
    int i;
    bit [31:0] x;
    model.fill_region(TCM_BASE + 32'h3000, 32'h400);
    run_items("initial stores");
    test_seg_store_mix();

    // Store, store, load with either port stalled
    for (int stall = 0; stall <= 12; stall++)
      for (int port = 0; port < 2; port++) begin
        x = TCM_BASE + 32'h3000 + 32'(64 * stall + 4 * port);
        i = model.new_item(1'b1, MODE_UNIT, EEW_32, 5'd0, TCM_BASE + 32'h3200 + 32'(64 * port));
        model.push_item();
        i = model.new_item(1'b1, MODE_UNIT, port == 0 ? EEW_8 : EEW_32, 5'd0, x);
        for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
        model.it_be[i][0] = port == 0 ? 16'h0006 : 16'h000F;
        if (port == 1) model.it_gap[i][0] = stall;
        model.push_item();
        i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd4, x);
        if (port == 0) model.it_gap[i][0] = stall;
        model.push_item();
        run_items($sformatf("store-store-load, port %0d stalled %0d", port, stall), 400);
      end

    // Long load, then stores to one of its words, then a load of it
    for (int stall = 0; stall <= 24; stall += 4)
      for (int port = 0; port < 2; port++) begin
        x = TCM_BASE + 32'h3000 + 32'(4 * model.rand_range(0, 63));
        i = model.new_item(1'b0, MODE_SEG4, EEW_32, 5'd8, TCM_BASE + 32'h3000);
        if (port == 0) model.it_gap[i][8] = stall;
        model.push_item();
        for (int n = 0; n < 2; n++) begin
          i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, x);
          model.it_be[i][0] = n == 0 ? 16'h000F : 16'h0F00;
          model.it_offset[i][0] = 128'd0;
          for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
          if (port == 1) model.it_gap[i][0] = stall;
          model.push_item();
        end
        i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd1, x);
        model.it_offset[i][0] = 128'd0;
        model.push_item();
        run_items($sformatf("seg4 load then stores, port %0d stalled %0d", port, stall), 600);
      end

    // A gather fills bank 0's load slots; a younger store must not pass the waiting load of word x
    for (int delay = 0; delay <= 6; delay += 2) begin
      x = TCM_BASE + 32'h3380;
      for (int n = 0; n < 3; n++) begin
        i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd12, TCM_BASE + 32'h3000);
        for (int j = 0; j < 4; j++)
          for (int l = 0; l < 4; l++) model.it_offset[i][j][32*l +: 32] = 32'(32 * (4 * j + l) + 32 * (n % 2));
        model.push_item();
      end
      i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd16, x);
      for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
      model.it_be[i][0] = 16'h000F;
      model.push_item();
      i = model.new_item(1'b1, MODE_UNIT, EEW_32, 5'd0, x);
      for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
      model.it_be[i][0] = 16'h000F;
      model.it_gap[i][0] = delay;
      model.push_item();
      i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd17, x);
      model.push_item();
      run_items($sformatf("store behind a waiting load, delay %0d", delay), 600);
    end

    // seg4 load followed by more overlapping stores than the store queue holds
    for (int slow = 1; slow <= 3; slow += 2) begin
      i = model.new_item(1'b0, MODE_SEG4, EEW_32, 5'd4, TCM_BASE + 32'h3100);
      for (int j = 0; j < 16; j++) model.it_gap[i][j] = slow;
      model.push_item();
      for (int n = 0; n < 6; n++) begin
        i = model.new_item(1'b1, MODE_UNIT, n % 2 ? EEW_8 : EEW_32, 5'd0, TCM_BASE + 32'h3100 + 32'(32 * n));
        if (n % 2) for (int j = 0; j < 4; j++) model.it_be[i][j] = 16'(model.rand32());
        model.push_item();
      end
      void'(model.new_item(1'b0, MODE_SEG4, EEW_32, 5'd4, TCM_BASE + 32'h3100));
      model.push_item();
      run_items("seg4 load then a burst of stores", 1000);
    end

    // Both ports stalled in turn over a longer mix
    for (int n = 0; n < 40; n++) begin
      bit store = bit'(model.rand_range(0, 1));
      i = model.new_item(store, MODE_UNIT, EEW_32, 5'd1, TCM_BASE + 32'h3000 + 32'(4 * model.rand_range(0, 200)));
      for (int j = 0; j < 4; j++) model.it_gap[i][j] = (n / 10) % 2 == store ? model.rand_range(0, 6) : 0;
      model.push_item();
    end
    run_items("mixed stalls");

    for (int bank = 0; bank < 8; bank++) begin
      if (bank % 7 == 0) test_slot_ages(bank);
      test_slot_ages_under_pressure(bank, bank % 7 == 0 ? 36 : 8);
    end
    for (int bank = 0; bank < 8; bank += 5) test_slot_stalls(bank);

    // A gather whose every word carries a parity error counts each word
    wait_idle("before the gather of injected words");
    inject_bank_words(5, 1'b1);
  endtask

  // A load beat and a store beat meet on word x inside one bank, with the older beat in the
  // last beat of its instruction so that the younger one may be dispatched in the same cycle or
  // a few cycles later. Each beat brings up to three more lanes to the bank ahead of x, so x
  // lands in every slot position on both sides. The other lanes go either to the same words
  // on both sides, so that they wait for one another, or to words of their own.
  task automatic test_slot_ages(int bank);
    int i;
    for (int pair = 0; pair < 192; pair++) begin
      bit load_first = pair % 2;
      int older_lanes = 1 + (pair / 2) % 4;
      int younger_lanes = 1 + (pair / 8) % 4;
      int delay = (pair / 32) % 3;
      bit shared = pair / 96;
      bit [31:0] x = bank_word(bank, 1, 96 + pair % 8);
      for (int side = 0; side < 2; side++) begin
        int lanes = side == 0 ? older_lanes : younger_lanes;
        int beat = side == 0 ? 3 : 0;
        bit store = side == 0 ? !load_first : load_first;
        i = model.new_item(store, MODE_INDEX, EEW_32, 5'(20 + side), TCM_BASE);
        for (int j = 0; j < 4; j++) model.it_be[i][j] = 16'h0;
        for (int l = 0; l < 4; l++) begin
          bit [31:0] word = bank_word(bank, l == 0 ? 0 : l + 1, 96 + (pair + 3 * l + (side && !shared ? 4 : 0)) % 8);
          model.it_offset[i][beat][32*l +: 32] = (l == lanes - 1 ? x : word) - TCM_BASE;
          if (l < lanes) model.it_be[i][beat][4*l +: 4] = store && model.rand_range(0, 2) == 0 ? 4'(model.rand32()) | 4'h1 : 4'hF;
        end
        if (side == 1) model.it_gap[i][0] = delay;
        model.push_item();
      end
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd22, TCM_BASE);
      for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
      model.it_offset[i][0] = {96'h0, x - TCM_BASE};
      model.it_be[i][0] = 16'h000F;
      model.push_item();
      run_items($sformatf("slot ages in bank %0d, pair %0d", bank, pair), 400);
    end
  endtask

  // One index beat of the given lanes, all in 'bank', as the only active beat of its instruction
  function automatic void push_bank_beat(bit store, int beat, int gap, bit [31:0] words [4], int lanes);
    int i = model.new_item(store, MODE_INDEX, EEW_32, 5'd26, TCM_BASE);
    for (int j = 0; j < 4; j++) model.it_be[i][j] = 16'h0;
    for (int l = 0; l < 4; l++) model.it_offset[i][beat][32*l +: 32] = words[l] - TCM_BASE;
    model.it_be[i][beat] = 16'hFFFF >> (4 * (4 - lanes));
    model.it_gap[i][beat] = gap;
    model.push_item();
  endfunction

  // Slots held by older beats of the same bank. First, an older load beat whose last lane reads
  // word a keeps a younger store beat (a, b, c, x) from entering the write queue while its lanes
  // are served one a cycle, and a still younger load of x takes the last load slot, or a beat
  // (q, x) takes the first two once they are free. Second, an older load beat (y, x) waits at
  // dispatch for slots behind two beats of four other loads, and a younger store beat (z, x)
  // follows it.
  task automatic test_slot_stalls(int bank);
    bit [31:0] older [4];
    bit [31:0] stores [4];
    bit [31:0] younger [4];
    for (int variant = 0; variant < 27; variant++) begin
      int store_gap = variant % 3;
      int load_gap = (variant / 3) % 3;
      bit [31:0] x = bank_word(bank, 1, 96 + variant % 8);
      for (int l = 0; l < 4; l++) younger[l] = x;
      if (variant < 9 || variant >= 18) begin
        older[0] = bank_word(bank, 2, 97);
        older[1] = bank_word(bank, 3, 97);
        older[2] = bank_word(bank, 0, 97);
        older[3] = x;
        stores[0] = bank_word(bank, 0, 97);
        stores[1] = bank_word(bank, 2, 98);
        stores[2] = bank_word(bank, 3, 98);
        stores[3] = x;
        push_bank_beat(1'b0, 3, 0, older, 3);
        push_bank_beat(1'b1, 0, store_gap, stores, 4);
        if (variant >= 18) younger[0] = bank_word(bank, 2, 101);
        push_bank_beat(1'b0, 0, load_gap, younger, variant < 9 ? 1 : 2);
        younger[0] = x;
      end else begin
        older[0] = bank_word(bank, 2, 99);
        older[1] = bank_word(bank, 3, 99);
        older[2] = bank_word(bank, 2, 100);
        older[3] = bank_word(bank, 3, 100);
        push_bank_beat(1'b0, 3, 0, older, 4);
        push_bank_beat(1'b0, 3, 0, older, 4);
        older[0] = bank_word(bank, 0, 99);
        older[1] = x;
        push_bank_beat(1'b0, 3, load_gap, older, 2);
        stores[0] = bank_word(bank, 0, 100);
        stores[1] = x;
        push_bank_beat(1'b1, 0, store_gap, stores, 2);
      end
      push_bank_beat(1'b0, 0, 0, younger, 1);
      run_items($sformatf("slots held in bank %0d, variant %0d", bank, variant), 400);
    end
  endtask

  // An older store of one lane meets a younger load beat while the bank's write queue is full.
  // Partial words on one macro drain at half a word a cycle, so a stream of them at one word a
  // cycle fills the queue, and fifteen or sixteen more ahead of each pair keep it full, since
  // the pairs follow one another without a pause. The store of the pair then waits in one of the
  // last store slots behind partial words, and the load beat brings one to four lanes, with x
  // last. From pair 24 an older load of word a comes first, the store beat is (a, b, c, x) and
  // the load beat (x) or (b, c, x). No partial word repeats, because one that is still queued
  // would take the new bytes in place.
  function automatic bit [31:0] pressure_word(int bank, int n);
    int row = n % 248;
    return bank_word(bank, n < 248 ? 0 : 2, row < 96 ? row : row + 8);
  endfunction

  task automatic test_slot_ages_under_pressure(int bank, int pairs);
    int i;
    int fresh = 0;
    for (int pair = -7; pair < pairs; pair++) begin
      int lanes = 1 + pair % 4;
      bit [31:0] x = bank_word(bank, 1, 96 + pair % 8);
      for (int n = 0; n < 4; n++) begin
        i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
        for (int j = 0; j < 4; j++) begin
          model.it_offset[i][j] = {96'h0, pressure_word(bank, fresh) - TCM_BASE};
          model.it_be[i][j] = 16'h000E;
          fresh++;
        end
        if (n == 3 && pair % 8 >= 4) model.it_be[i][3] = 16'h0;
        model.push_item();
      end
      if (pair < 0) continue;
      if (pair >= 24) begin
        lanes = pair % 2 ? 3 : 1;
        i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd24, TCM_BASE);
        for (int j = 0; j < 3; j++) model.it_be[i][j] = 16'h0;
        model.it_offset[i][3] = {96'h0, bank_word(bank, 0, 96 + pair % 8) - TCM_BASE};
        model.it_be[i][3] = 16'h000F;
        model.push_item();
      end
      i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
      for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
      if (pair >= 24) begin
        for (int l = 0; l < 3; l++) model.it_offset[i][0][32*l +: 32] = bank_word(bank, l == 0 ? 0 : 3, 96 + (pair + 3 * l) % 8) - TCM_BASE;
        model.it_offset[i][0][127:96] = x - TCM_BASE;
        model.it_be[i][0] = 16'hFFFF;
      end else begin
        model.it_offset[i][0] = {96'h0, x - TCM_BASE};
        model.it_be[i][0] = 16'h000F;
      end
      model.push_item();
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd23, TCM_BASE);
      for (int j = 0; j < 4; j++) model.it_be[i][j] = 16'h0;
      for (int l = 0; l < 4; l++)
        model.it_offset[i][0][32*l +: 32] = (l == lanes - 1 ? x : bank_word(bank, 3, 96 + (pair + 3 * (l + 1)) % 8)) - TCM_BASE;
      model.it_be[i][0] = 16'hFFFF >> (4 * (4 - lanes));
      model.it_gap[i][0] = (pair / 8) % 3;
      model.push_item();
    end
    run_items($sformatf("slot ages in bank %0d under a full write queue", bank), 8000);

    // Every word that the partial stores went to, read back
    for (int n = 0; n < fresh; n += 16) begin
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd25, TCM_BASE);
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < 4; l++) model.it_offset[i][j][32*l +: 32] = pressure_word(bank, n + 4 * j + l) - TCM_BASE;
      model.push_item();
    end
    run_items($sformatf("read back of bank %0d after the full write queue", bank));
  endtask

  // Gather and scatter with bank conflicts
  task automatic test_gather();
    int i;
    int figure;
    int slowest;
    bit [31:0] stalls;
    model.fill_region(TCM_BASE, 1024);
    run_items("initial stores");
    wait_idle("before the gathers");
    csr_write(CSR_STALL_CYCLES, 32'd0);
    csr_expect(CSR_STALL_CYCLES, 32'hFFFF_FFFF, 32'd0, "STALL_CYCLES after clearing");

    // Two lanes in one word and in one bank
    i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd3, TCM_BASE + 32'h40);
    model.it_offset[i][0] = {32'h30, 32'h10, 32'h10, 32'h10};
    model.it_offset[i][1] = {32'h20, 32'h0, 32'h20, 32'h0};
    model.it_offset[i][2] = {32'h60, 32'h40, 32'h20, 32'h0};
    model.it_offset[i][3] = {32'h4, 32'h4, 32'h4, 32'h4};
    model.push_item();
    i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE + 32'h40);
    model.it_offset[i][0] = {32'h8, 32'h8, 32'h8, 32'h8};
    model.it_offset[i][1] = {32'h28, 32'h48, 32'h28, 32'h48};
    model.it_offset[i][2] = {32'h0, 32'h0, 32'h20, 32'h20};
    model.it_offset[i][3] = {32'h64, 32'h84, 32'hA4, 32'hC4};
    model.it_be[i][2] = 16'h0F3F;
    model.push_item();
    i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd3, TCM_BASE + 32'h40);
    model.it_offset[i][0] = {32'h8, 32'h28, 32'h48, 32'h0};
    model.it_offset[i][1] = {32'h20, 32'h64, 32'h84, 32'hA4};
    model.it_offset[i][2] = {32'hC4, 32'h4, 32'h8, 32'hC};
    model.push_item();
    run_items("lanes in one word");

    // Random gathers and scatters with no gaps, so the queues fill
    for (int n = 0; n < 120; n++) begin
      bit store = bit'(model.rand_range(0, 1));
      int span = model.rand_range(0, 1) ? 64 : 1024;
      bit [31:0] used [16];
      int used_count = 0;
      i = model.new_item(store, MODE_INDEX, EEW_32, 5'(model.rand_range(0, 31)), TCM_BASE);
      for (int j = 0; j < 4; j++) begin
        int first_used = used_count;
        for (int l = 0; l < 4; l++) begin
          bit [31:0] offset;
          bit clash;
          do begin
            offset = 32'(4 * model.rand_range(0, span / 4 - 1));
            clash = 1'b0;
            if (store) for (int u = 0; u < first_used; u++) if (used[u] == offset) clash = 1'b1;
          end while (clash);
          model.it_offset[i][j][32*l +: 32] = offset;
          used[used_count++] = offset;
        end
        if (model.rand_range(0, 3) == 0) model.it_be[i][j] = random_lanes();
      end
      model.push_item();
    end
    run_items("random gathers and scatters");
    wait_idle("after the random gathers");
    csr_read(CSR_STALL_CYCLES, stalls);
    if (stalls == 0) fail("STALL_CYCLES stayed 0 over conflicting gathers");

    // Conflict-free gather {0, 4, 8, 12} alone, then beside a store stream, from banks 0 and 4,
    // and beside a stream of masked stores
    for (int pass = 0; pass < 4; pass++) begin
      for (int n = 0; n < 64; n++) begin
        i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'(n % 32), TCM_BASE + 32'(pass == 2 ? 16 : 0));
        for (int j = 0; j < 4; j++) model.it_offset[i][j] = {32'hC, 32'h8, 32'h4, 32'h0};
        model.push_item();
        if (pass == 3) begin
          i = model.new_item(1'b1, MODE_UNIT, EEW_8, 5'd0, TCM_BASE + 32'h1000 + 32'(64 * n));
          for (int j = 0; j < 4; j++) model.it_be[i][j] = 16'(model.rand32()) | 16'h1111;
          model.push_item();
        end else if (pass > 0) begin
          model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h1000 + 32'(64 * n), 16'hFFFF, 0);
        end
      end
      wait_idle("before the gather stream");
      csr_write(CSR_STALL_CYCLES, 32'd0);
      reset_stream_figures();
      run_items("gather stream");
      figure = last_handshake[0] - first_handshake[0] + 1;
      if (pass == 0) begin
        $display("FIGURE gather_stream_cycles %0d", figure);
        if (figure > 256) fail($sformatf("conflict-free gather stream of 256 beats took %0d cycles", figure));
        csr_expect(CSR_STALL_CYCLES, 32'hFFFF_FFFF, 32'd0, "STALL_CYCLES after the conflict-free gather stream");
      end else begin
        if (last_handshake[1] - first_handshake[1] + 1 > figure) figure = last_handshake[1] - first_handshake[1] + 1;
        if (pass == 1 || figure > slowest) slowest = figure;
        if (pass == 3) $display("FIGURE gather_beside_stores_cycles %0d", slowest);
        if (figure > 256)
          fail($sformatf("conflict-free gather from bank %0d and %sstore stream of 256 beats each took %0d cycles",
                         pass == 2 ? 4 : 0, pass == 3 ? "masked " : "", figure));
      end
    end

    // Stalls are counted on either port alone
    for (int store = 0; store < 2; store++) begin
      wait_idle("before the one-bank beats");
      csr_write(CSR_STALL_CYCLES, 32'd0);
      for (int n = 0; n < 4; n++) begin
        i = model.new_item(bit'(store), MODE_INDEX, EEW_32, 5'd2, TCM_BASE);
        for (int j = 0; j < 4; j++) model.it_offset[i][j] = {32'h60, 32'h40, 32'h20, 32'h0};
        model.push_item();
      end
      run_items("one-bank beats");
      wait_idle("after the one-bank beats");
      csr_read(CSR_STALL_CYCLES, stalls);
      if (stalls == 0) fail($sformatf("STALL_CYCLES stayed 0 over %s beats that all wait for bank 0", store ? "store" : "load"));
    end

    // Conflict-free scatter streams, one word a cycle into each of four banks, full and masked
    for (int masked = 0; masked < 2; masked++) begin
      slowest = 0;
      for (int group = 0; group < 2; group++) begin
        test_scatter_stream(group, masked, figure);
        if (figure > slowest) slowest = figure;
      end
      if (masked) $display("FIGURE masked_scatter_stream_cycles %0d", slowest);
      else $display("FIGURE scatter_stream_cycles %0d", slowest);
    end

    for (int group = 0; group < 2; group++) test_bank_contention(group, 160);
    for (int bank = 0; bank < 8; bank++) test_slot_order(bank, 96);
  endtask

  // Every beat puts lane l into bank 4*group + l, each time into a new word. Full words all go
  // to macro 0, which takes a plain write a cycle. Masked words go to macro j in beat j, so that
  // the drain can overlap a read-modify-write on one macro with the next on another.
  task automatic test_scatter_stream(int group, bit masked, output int figure);
    int i;
    int first;
    wait_idle("before the scatter stream");
    first = model.n_items;
    for (int n = 0; n < 64; n++) begin
      i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE + 32'(masked ? 32'h1000 + 512 * (n % 16) : 512 * n) + 32'(16 * group));
      for (int j = 0; j < 4; j++) begin
        bit [31:0] word = masked ? 32'(128 * (n / 16) + 32 * j) : 32'(128 * j);
        model.it_offset[i][j] = {word + 32'd12, word + 32'd8, word + 32'd4, word};
        if (masked) model.it_be[i][j] = 16'(model.rand32()) & 16'h7777;
      end
      model.push_item();
    end
    reset_stream_figures();
    run_items("scatter stream");
    figure = last_handshake[1] - first_handshake[1] + 1;
    if (figure > 256)
      fail($sformatf("conflict-free %sscatter stream of 256 beats into banks %0d to %0d took %0d cycles",
                     masked ? "masked " : "", 4 * group, 4 * group + 3, figure));

    // Read back what the stream stored
    for (int n = first; n < first + 64; n++) begin
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd1, model.it_base[n]);
      for (int j = 0; j < 4; j++) model.it_offset[i][j] = model.it_offset[n][j];
      model.push_item();
    end
    run_items("scatter stream read back");
  endtask

  // Write queue under load. Lane l of every beat goes to bank 4*group + l, mostly to macro 0,
  // so each of four banks takes a store a cycle while partial words drain at half that rate.
  // The queues fill past the drain-first mark to full, and stores wait in their slots beside
  // older and younger loads of the same words.
  function automatic bit [31:0] bank_word(int bank, int macro, int row);
    return TCM_BASE + 32'(128 * row + 32 * macro + 4 * bank);
  endfunction

  function automatic bit [31:0] contention_word(int bank, int w);
    return w < 120 ? bank_word(bank, 0, 2 * w + bank % 2) : bank_word(bank, 1 + w % 3, 100 + w);
  endfunction

  task automatic test_bank_contention(int group, int count);
    int i;
    int words = 128;
    int hot = 0;
    int first;
    bit [31:0] status;

    // Known contents first
    for (int n = 0; n < words / 4; n++) begin
      i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < 4; l++)
          model.it_offset[i][j][32*l +: 32] = contention_word(4 * group + l, (4 * n + j) % words) - TCM_BASE;
      model.push_item();
    end
    run_items($sformatf("bank group %0d contents", group));

    // Stores to fresh words first, then loads and stores that meet on a few hot words while
    // fresh words keep the queues deep. Later lanes may also share a bank.
    for (int n = 0; n < count; n++) begin
      bit store = n < count / 4 || model.rand_range(0, 99) < 55;
      bit late = n >= count / 2;
      if (n % 16 == 0) hot = model.rand_range(0, words - 16);
      i = model.new_item(store, MODE_INDEX, EEW_32, 5'(model.rand_range(0, 31)), TCM_BASE);
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < 4; l++) begin
          int bank = late && model.rand_range(0, 1) ? model.rand_range(0, 3) : l;
          int w = late && (!store || model.rand_range(0, 1)) ? hot + model.rand_range(0, 15) : model.rand_range(0, words - 1);
          model.it_offset[i][j][32*l +: 32] = contention_word(4 * group + bank, w) - TCM_BASE;
        end
        if (store) begin
          model.it_be[i][j] = 16'(model.rand32());
          if (model.rand_range(0, 5) == 0) model.it_be[i][j] = 16'hFFFF;
        end else if (model.rand_range(0, 3) == 0) begin
          model.it_be[i][j] = random_lanes();
        end
      end
      model.push_item();
    end
    run_items($sformatf("bank group %0d under contention", group), 20000);
    wait_idle($sformatf("bank group %0d drained", group));

    // Every word read back
    for (int n = 0; n < words / 4; n++) begin
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd1, TCM_BASE);
      for (int j = 0; j < 4; j++)
        for (int l = 0; l < 4; l++)
          model.it_offset[i][j][32*l +: 32] = contention_word(4 * group + l, (4 * n + j) % words) - TCM_BASE;
      model.push_item();
    end
    run_items($sformatf("bank group %0d read back", group));

    // Thirty-two partial words on one macro need a read and a write each, so the unit cannot
    // be idle sooner than 64 cycles after the first of them was taken.
    wait_idle($sformatf("bank group %0d before the idle check", group));
    first = model.n_items;
    for (int n = 0; n < 2; n++) begin
      i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < 4; l++)
          model.it_offset[i][j][32*l +: 32] = contention_word(4 * group, 16 * n + 4 * j + l) - TCM_BASE;
        model.it_be[i][j] = 16'h7B7E;
      end
      model.push_item();
    end
    run_items($sformatf("bank %0d partial words", 4 * group));
    do csr_read(CSR_STATUS, status);
    while (!status[0] && cycle - model.it_handshake[first][0] < 400);
    if (cycle - 1 < model.it_handshake[first][0] + 64)
      fail($sformatf("STATUS reads idle %0d cycles after 32 partial stores to one macro were first taken",
                     cycle - 1 - model.it_handshake[first][0]));
  endtask

  // Age order inside the slots. Every active beat puts all four lanes into one bank on six
  // hot words, so loads queue in the load slots while younger stores to their words wait
  // behind them, and still younger loads must wait for those stores. Partial stores to fresh
  // words of macro 0 come in between and keep the write queue near full, so that stores also
  // wait in their slots for room.
  task automatic test_slot_order(int bank, int count);
    int i;
    int fresh = 0;
    bit [31:0] hot [6];
    for (int w = 0; w < 6; w++) hot[w] = bank_word(bank, w % 2, 60 + 3 * w);

    i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < 4; l++) model.it_offset[i][j][32*l +: 32] = hot[(4 * j + l) % 6] - TCM_BASE;
    model.push_item();

    for (int n = 0; n < count; n++) begin
      bit filler = n < 8 || n % 3 == 0;
      bit store = filler || model.rand_range(0, 99) < 45;
      int active = model.rand_range(0, 3);
      i = model.new_item(store, MODE_INDEX, EEW_32, 5'(model.rand_range(0, 31)), TCM_BASE);
      for (int j = 0; j < 4; j++) begin
        for (int l = 0; l < 4; l++) begin
          model.it_offset[i][j][32*l +: 32] =
            (filler ? contention_word(bank, fresh % 120) : hot[model.rand_range(0, 5)]) - TCM_BASE;
          if (filler) fresh++;
        end
        if (filler) model.it_be[i][j] = 16'h7BDE;
        else if (j != active) model.it_be[i][j] = 16'h0;
        else if (store && model.rand_range(0, 1)) model.it_be[i][j] = 16'(model.rand32());
      end
      model.push_item();
    end
    run_items($sformatf("slot order in bank %0d", bank), 20000);
  endtask

  // Precise faults
  task automatic older_store();
    model.push_unit(1'b1, EEW_32, TCM_END - 32'h100 + 32'(64 * model.rand_range(0, 2)), random_lanes(), 0);
  endtask

  // Younger accesses that a fault squashes and the core sends again after the flush
  task automatic younger_traffic();
    int i = model.new_item(1'b1, MODE_UNIT, EEW_32, 5'd0, TCM_END - 32'h140 + 32'(4 * model.rand_range(0, 16)));
    for (int j = 0; j < 4; j++) model.it_be[i][j] = random_lanes();
    model.push_item();
    i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd5, TCM_END - 32'h140 + 32'(4 * model.rand_range(0, 16)));
    model.push_item();
  endtask

  task automatic test_fault();
    int i;
    bit [31:0] value;
    bit [3:0] known;
    bit [1:0] error;
    int seen;
    flush_delay_max = 4;
    model.fill_region(TCM_END - 32'h400, 32'h400);
    model.fill_region(TCM_BASE, 32'h200);
    run_items("initial stores");

    // Unit-stride loads and stores leaving the window at every element
    for (int eew = 0; eew < 3; eew++)
      for (int e = 0; e < 16; e++) begin
        if (eew != 2 && e % 5 != 1) continue;
        for (int store = 0; store < 2; store++) begin
          if (store == 0) older_store();
          i = model.new_item(bit'(store), MODE_UNIT, 2'(eew), 5'd6, TCM_END - 32'(4 * e));
          if (model.rand_range(0, 2) == 0) model.it_gap[i][model.rand_range(0, 3)] = model.rand_range(1, 5);
          model.push_item();
          younger_traffic();
        end
        run_items($sformatf("unit-stride eew %0d leaving the window at word %0d", eew, e), 1000);
      end

    // Entering the window from below, with and without the outside elements masked
    for (int e = 1; e <= 5; e++)
      for (int masked = 0; masked < 2; masked++) begin
        i = model.new_item(bit'(e % 2), MODE_UNIT, EEW_32, 5'd7, TCM_BASE - 32'(4 * e));
        if (masked)
          for (int w = 0; w < e; w++) model.it_be[i][w / 4][4*(w % 4) +: 4] = 4'h0;
        model.push_item();
        younger_traffic();
        run_items($sformatf("unit-stride entering the window after word %0d, masked %0d", e, masked), 1000);
      end

    // Masked elements beyond the end never fault
    for (int e = 1; e < 16; e += 3) begin
      i = model.new_item(1'b0, MODE_UNIT, EEW_16, 5'd7, TCM_END - 32'(4 * e));
      for (int w = e; w < 16; w++) model.it_be[i][w / 4][4*(w % 4) +: 4] = 4'h0;
      model.push_item();
      i = model.new_item(1'b1, MODE_UNIT, EEW_8, 5'd7, TCM_END - 32'(4 * e));
      for (int w = e; w < 16; w++) model.it_be[i][w / 4][4*(w % 4) +: 4] = 4'h0;
      model.push_item();
    end
    run_items("masked elements beyond the window");

    // seg loads leaving the window at every segment and word
    for (int fields = 2; fields <= 4; fields += 2)
      for (int k = 1; k <= 16 * fields; k++) begin
        i = model.new_item(1'b0, fields == 2 ? MODE_SEG2 : MODE_SEG4, EEW_32, 5'd8, TCM_END - 32'(4 * k));
        if (model.rand_range(0, 3) == 0)
          for (int q = 0; q < 16 / 4; q++) begin
            bit [15:0] be = random_lanes();
            for (int r = 0; r < fields; r++) model.it_be[i][fields * q + r] = be;
          end
        if (model.rand_range(0, 2) == 0) model.it_gap[i][model.rand_range(0, model.it_beats[i] - 1)] = model.rand_range(1, 4);
        model.push_item();
        if (k % 3 == 0) younger_traffic();
        if (k % 4 == 0) run_items($sformatf("seg%0d loads leaving the window, up to word %0d", fields, k), 2000);
      end

    // seg loads entering the window at a later group, each followed by a store to a word that
    // the restart reads again. The store is younger than the fault, so the restarted load must
    // still return the old word.
    for (int fields = 2; fields <= 4; fields += 2)
      for (int segment = 4; segment < 15; segment += 3) begin
        int q = segment / 4;
        int later = model.rand_range(segment + 1, 15);
        bit [31:0] base = TCM_BASE - 32'(4 * fields * segment + 4);
        bit [31:0] word = base + 32'(4 * (fields * later + model.rand_range(0, fields - 1)));
        i = model.new_item(1'b0, fields == 2 ? MODE_SEG2 : MODE_SEG4, EEW_32, 5'd8, base);
        for (int j = 0; j < fields * q; j++) model.it_be[i][j] = 16'h0;
        for (int j = fields * q; j < fields * q + fields; j++)
          model.it_be[i][j] = lane_enables(4'b1111 << (segment % 4));
        if (segment % 2) model.it_gap[i][fields * q + fields - 1] = 3;
        model.push_item();
        i = model.new_item(1'b1, MODE_UNIT, EEW_32, 5'd0, word);
        for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
        model.it_be[i][0] = 16'h000F;
        model.mem_read(word, 4'hF, value, known, error);
        model.it_data[i][0][31:0] = ~value;
        model.push_item();
        void'(model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd5, word));
        model.push_item();
        run_items($sformatf("seg%0d load entering the window at segment %0d, store to %h", fields, segment, word), 1000);
      end

    // Indexed accesses with one bad lane at every element position
    for (int e = 0; e < 16; e++)
      for (int store = 0; store < 2; store++) begin
        older_store();
        i = model.new_item(bit'(store), MODE_INDEX, EEW_32, 5'd9, TCM_END - 32'h200);
        for (int j = 0; j < 4; j++)
          for (int l = 0; l < 4; l++) model.it_offset[i][j][32*l +: 32] = 32'(16 * (4 * j + l) + 4 * l);
        if (e % 3 == 2) model.it_offset[i][e / 4][32*(e % 4) +: 32] = 32'h102;
        else if (e % 3 == 1) model.it_offset[i][e / 4][32*(e % 4) +: 32] = 32'h200 + 32'(4 * e);
        else model.it_offset[i][e / 4][32*(e % 4) +: 32] = 32'hFFFF_FDFC;
        if (e % 4 == 3 && e < 15) model.it_offset[i][e / 4 + 1][32 +: 32] = 32'h600;
        model.push_item();
        younger_traffic();
        run_items($sformatf("indexed access with a bad lane at element %0d", e), 1000);
      end

    // Misaligned unit-stride bases
    for (int eew = 0; eew < 3; eew++)
      for (int skew = 1; skew < 4; skew++) begin
        i = model.new_item(bit'(skew % 2), MODE_UNIT, 2'(eew), 5'd10, TCM_BASE + 32'h80 + 32'(skew));
        model.it_be[i][0] = 16'h0;
        model.it_be[i][1] = 16'(model.rand32()) | 16'h0100;
        model.push_item();
        younger_traffic();
      end
    run_items("misaligned bases");

    // Unsupported mode and width pairs
    for (int eew = 0; eew < 4; eew++) begin
      if (eew == 2) continue;
      i = model.new_item(1'b0, MODE_INDEX, 2'(eew), 5'd11, TCM_BASE);
      model.it_be[i][0] = 16'h0;
      model.it_be[i][1] = 16'hFF00;
      model.push_item();
      i = model.new_item(1'b1, MODE_INDEX, 2'(eew), 5'd11, TCM_BASE);
      model.push_item();
      younger_traffic();
    end
    void'(model.new_item(1'b0, MODE_SEG4, EEW_16, 5'd12, TCM_BASE));
    model.push_item();
    i = model.new_item(1'b0, MODE_SEG2, EEW_8, 5'd12, TCM_BASE);
    for (int j = 0; j < 8; j++) model.it_be[i][j] = 16'hFF00;
    model.push_item();
    for (int fields = 2; fields <= 4; fields += 2) begin
      i = model.new_item(1'b1, fields == 2 ? MODE_SEG2 : MODE_SEG4, EEW_32, 5'd0, TCM_BASE + 32'h40);
      model.push_item();
      younger_traffic();
    end
    run_items("unsupported pairs");

    // Faults on both ports at once, in both age orders
    for (int order = 0; order < 2; order++)
      for (int delay = 0; delay < 3; delay++) begin
        int older = model.new_item(bit'(order), MODE_UNIT, EEW_32, 5'd13, TCM_END - 32'h34);
        model.push_item();
        i = model.new_item(!bit'(order), order ? MODE_INDEX : MODE_UNIT, EEW_32, 5'd14,
                     order ? TCM_END - 32'h80 : TCM_BASE + 32'h42);
        if (order) begin
          model.it_offset[i][0] = {32'h0, 32'h7C, 32'h3, 32'h50};
          model.it_offset[i][1] = {32'h7C, 32'h70, 32'h6C, 32'h68};
        end
        model.it_gap[i][0] = delay;
        model.push_item();
        younger_traffic();
        run_items($sformatf("faults on both ports, order %0d, delay %0d", order, delay), 1000);
      end

    // STATUS shows the fault until the flush; a flush without a fault is ignored
    flush_hold = 1'b1;
    seen = faults_seen;
    void'(model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd15, TCM_END - 32'h8));
    model.push_item();
    younger_traffic();
    release_items();
    while (faults_seen == seen) @(negedge clk);
    cycles(10);
    csr_expect(CSR_STATUS, 32'h21, 32'h20, "STATUS while a fault awaits its flush");
    flush_hold = 1'b0;
    wait_done(1000, "flush after a held fault");
    csr_expect(CSR_STATUS, 32'h20, 32'h0, "STATUS after the flush");

    spurious_flush = 1'b1;
    cycles(3);
    for (int n = 0; n < 6; n++) model.push_unit(bit'(n % 2), EEW_32, TCM_END - 32'h200 + 32'(64 * n), 16'hFFFF, 0);
    release_items();
    cycles(5);
    spurious_flush = 1'b1;
    wait_done(1000, "traffic around a flush without a fault");
    csr_expect(CSR_STATUS, 32'h20, 32'h0, "STATUS after a flush without a fault");
  endtask

  // Parity errors and the register file
  task automatic test_registers();
    bit [31:0] value;
    csr_expect(CSR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    csr_expect(8'h03, 32'hFFFF_FFFF, ID_VALUE, "ID with byte offset 3");
    csr_write(CSR_ID, 32'h0);
    csr_expect(CSR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    csr_expect(CSR_STATUS, 32'h3F, 32'h01, "STATUS when idle");
    csr_write(CSR_STATUS, 32'h3E);
    csr_expect(CSR_STATUS, 32'h3F, 32'h01, "STATUS after a write");
    csr_expect(CSR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    csr_write(CSR_CONTROL, 32'h1);
    csr_expect(8'h0A, 32'h1, 32'h1, "CONTROL set");
    csr_write(CSR_CONTROL, 32'h0);
    csr_expect(CSR_CONTROL, 32'h1, 32'h0, "CONTROL cleared");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'h0, "PARITY_COUNT after reset");
    for (int address = 8'h20; address < 9'h100; address += 8'h14) begin
      csr_write(8'(address), 32'hFFFF_FFFF);
      csr_expect(8'(address), 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped register %h", address));
    end
    csr_expect(8'hFC, 32'hFFFF_FFFF, 32'h0, "unmapped register FC");

    // Beat counters
    csr_write(CSR_LOAD_BEATS, 32'h1234);
    csr_write(CSR_STORE_BEATS, 32'h1);
    csr_expect(CSR_LOAD_BEATS, 32'hFFFF_FFFF, 32'h0, "LOAD_BEATS after clearing");
    csr_expect(8'h19, 32'hFFFF_FFFF, 32'h0, "STORE_BEATS after clearing");
    for (int n = 0; n < 5; n++) model.push_unit(bit'(n < 2), EEW_32, TCM_BASE + 32'h400 + 32'(64 * n), 16'hFFFF, n);
    void'(model.new_item(1'b0, MODE_SEG2, EEW_32, 5'd4, TCM_BASE + 32'h400));
    model.push_item();
    run_items("counted beats");
    wait_idle("after the counted beats");
    csr_expect(CSR_LOAD_BEATS, 32'hFFFF_FFFF, 32'd20, "LOAD_BEATS");
    csr_expect(CSR_STORE_BEATS, 32'hFFFF_FFFF, 32'd8, "STORE_BEATS");
    csr_read(CSR_STALL_CYCLES, value);
    csr_expect(CSR_STALL_CYCLES, 32'hFFFF_FFFF, value, "STALL_CYCLES while idle");
    csr_write(CSR_STALL_CYCLES, 32'h0);
    csr_expect(CSR_STALL_CYCLES, 32'hFFFF_FFFF, 32'h0, "STALL_CYCLES after clearing");

    // Not idle while an instruction is half sent
    begin
      int i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd5, TCM_BASE + 32'h400);
      model.it_gap[i][2] = 300;
      model.push_item();
      release_items();
      while (model.it_handshake[i][1] < 0) @(negedge clk);
      cycles(20);
      csr_expect(CSR_STATUS, 32'h1, 32'h0, "STATUS idle with an instruction half sent");
      wait_done(1000, "half-sent load");
      wait_idle("after the half-sent load");
    end
  endtask

  task automatic parity_load(bit [31:0] word, bit gather);
    int i = model.new_item(1'b0, gather ? MODE_INDEX : MODE_UNIT, EEW_32, 5'd6, gather ? TCM_BASE : word);
    for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
    model.it_be[i][0] = 16'h000F;
    model.it_offset[i][0] = {96'h0, word - TCM_BASE};
    model.push_item();
    run_items($sformatf("load of %h", word));
  endtask

  task automatic parity_store(bit [31:0] word, bit [3:0] enables);
    int i = model.new_item(1'b1, MODE_UNIT, EEW_8, 5'd0, word);
    for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
    model.it_be[i][0] = {12'h0, enables};
    model.push_item();
    run_items($sformatf("store to %h", word));
    wait_idle("after a parity store");
  endtask

  task automatic test_parity();
    bit [31:0] first_word = TCM_BASE + 32'h1234;
    bit [31:0] second_word = TCM_BASE + 32'h6F08;
    test_registers();
    model.fill_region(TCM_BASE + 32'h1200, 64);
    model.fill_region(TCM_BASE + 32'h6F00, 64);
    run_items("initial stores");
    wait_idle("before parity inject");

    csr_write(CSR_CONTROL, 32'h1);
    model.mem_inject = 1'b1;
    parity_store(first_word, 4'hF);
    parity_store(second_word, 4'hF);
    csr_write(CSR_CONTROL, 32'h0);
    model.mem_inject = 1'b0;
    csr_write(CSR_PARITY_COUNT, 32'h5);
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'h0, "PARITY_COUNT after clearing");

    parity_load(first_word, 1'b0);
    wait_idle("after the first bad load");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd1, "PARITY_COUNT after one bad word");
    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after one bad word");
    csr_write(CSR_PARITY_ADDR, 32'h0);
    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after a write");

    parity_load(second_word, 1'b1);
    wait_idle("after the second bad load");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd2, "PARITY_COUNT after two bad words");
    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, second_word, "PARITY_ADDR after the second word");

    // Partial store over the bad halfwords keeps the error
    parity_store(first_word, 4'h1);
    parity_load(first_word, 1'b0);
    wait_idle("after the partial rewrite");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd3, "PARITY_COUNT after the partial rewrite");
    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after the partial rewrite");

    // A full overwrite clears it
    parity_store(first_word, 4'hF);
    parity_load(first_word, 1'b1);
    parity_load(first_word + 32'h4, 1'b0);
    wait_idle("after the full rewrite");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd3, "PARITY_COUNT after the full rewrite");

    // A load of several words, one of them bad
    begin
      int i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd7, second_word - 32'h8);
      model.push_item();
      run_items("wide load over a bad word");
    end
    wait_idle("after the wide load");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd4, "PARITY_COUNT after the wide load");
    csr_write(CSR_PARITY_COUNT, 32'h0);
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd0, "PARITY_COUNT cleared");

    // Injected words arriving four to a bank fill every store slot; each is loaded alone.
    for (int bank = 0; bank < 8; bank += 3) inject_bank_words(bank, 1'b0);
  endtask

  task automatic inject_bank_words(int bank, bit one_gather);
    int i;
    int first;
    csr_write(CSR_CONTROL, 32'h1);
    model.mem_inject = 1'b1;
    i = model.new_item(1'b1, MODE_INDEX, EEW_32, 5'd0, TCM_BASE);
    for (int j = 0; j < 4; j++)
      for (int l = 0; l < 4; l++) model.it_offset[i][j][32*l +: 32] = bank_word(bank, l, 40 + 4 * j + l) - TCM_BASE;
    model.push_item();
    run_items("injected scatter");
    wait_idle("after the injected scatter");
    csr_write(CSR_CONTROL, 32'h0);
    model.mem_inject = 1'b0;
    csr_write(CSR_PARITY_COUNT, 32'h0);
    first = i;
    if (one_gather) begin
      i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd6, TCM_BASE);
      for (int j = 0; j < 4; j++) model.it_offset[i][j] = model.it_offset[first][j];
      model.push_item();
    end else begin
      for (int k = 0; k < 16; k++) begin
        i = model.new_item(1'b0, MODE_INDEX, EEW_32, 5'd6, TCM_BASE);
        for (int j = 1; j < 4; j++) model.it_be[i][j] = 16'h0;
        model.it_be[i][0] = 16'h000F;
        model.it_offset[i][0] = {96'h0, model.it_offset[first][k / 4][32*(k % 4) +: 32]};
        model.push_item();
      end
    end
    run_items("loads of injected words");
    wait_idle("after the loads of injected words");
    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd16, "PARITY_COUNT after sixteen injected words");
  endtask

  // Long mixed traffic used around resets
  function automatic void background_traffic(int count, bit [31:0] base);
    for (int n = 0; n < count; n++) begin
      int i = model.new_item(bit'(n % 2), MODE_UNIT, EEW_32, 5'(n % 32), base + 32'(64 * model.rand_range(0, 15)));
      model.it_gap[i][0] = model.rand_range(0, 2);
      model.push_item();
    end
  endfunction

  // Beats are offered from inside the reset, so the first cycle after it can take them.
  task automatic after_reset_traffic(string what, bit first_cycle);
    int from = model.n_items;
    model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h2000, 16'hFFFF, 0);
    model.push_unit(1'b0, EEW_32, TCM_BASE + 32'h2000, 16'hFFFF, 0);
    released = model.n_items;
    expect_ready_after_reset = first_cycle;
    while (rst_n == 1'b0 || release_edges < 4) @(negedge clk);
    expect_ready_after_reset = 1'b0;
    if (first_cycle && (model.it_handshake[from][0] < 0 || model.it_handshake[from + 1][0] < 0))
      fail($sformatf("%s: no beat taken in the first cycle after reset", what));
    wait_done(1000, what);
  endtask

  task automatic test_reset();
    int start;
    int i;
    bit [63:0] value;
    bit [11:0] status;
    int ignored;
    model.fill_region(TCM_BASE + 32'h2000, 32'h400);
    run_items("initial stores");
    csr_write(CSR_CONTROL, 32'h1);
    csr_write(CSR_CONTROL, 32'h0);

    // rst_n falls in mid-cycle with every port valid
    start = model.n_items;
    background_traffic(40, TCM_BASE + 32'h2000);
    release_items();
    cycles(25);
    csr_write(CSR_CONTROL, 32'h1);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = CSR_ID;
    while (!(ld_req_valid && st_req_valid)) @(posedge clk);
    clk_reset(3, 1'b1);
    forget_stores(start);
    after_reset_traffic("first access after a mid-cycle reset", 1'b1);
    csr_expect(CSR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    csr_expect(CSR_LOAD_BEATS, 32'hFFFF_FFFF, 32'd4, "LOAD_BEATS after reset");
    csr_expect(CSR_STORE_BEATS, 32'hFFFF_FFFF, 32'd4, "STORE_BEATS after reset");

    // clk reset alone in mid-traffic leaves the TAP as it was
    tap_instruction(IR_BYPASS);
    start = model.n_items;
    background_traffic(40, TCM_BASE + 32'h2000);
    release_items();
    cycles(60);
    clk_reset(2, 1'b0);
    forget_stores(start);
    after_reset_traffic("first access after a reset in mid-traffic", 1'b1);
    tap_data(16, 64'hA5C3, value);
    if (value[15:0] != 16'h4B86) fail($sformatf("BYPASS after a clk reset shifted out %h", value[15:0]));

    // TAP reset alone in mid-traffic
    background_traffic(60, TCM_BASE + 32'h2000);
    release_items();
    cycles(40);
    trst_n = 1'b0;
    #35;
    trst_n = 1'b1;
    tap_idle(1);
    tap_read_idcode("first access after trst_n");
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_read_idcode("first access after five tms highs");
    wait_done(4000, "traffic across TAP resets");

    // TAP reset during MBIST
    wait_idle("before MBIST");
    tap_mbist_start();
    wait_status(32'h2, 32'h2, 2000, "MBIST running", ignored);
    trst_n = 1'b0;
    #35;
    trst_n = 1'b1;
    tap_idle(1);
    tap_read_idcode("first access after trst_n during MBIST");
    wait_status(32'h4, 32'h4, 12000, "MBIST done after a TAP reset", ignored);
    model.mem_forget();
    csr_expect(CSR_STATUS, 32'h1E, 32'h04, "STATUS after MBIST");
    tap_mbist_status(status);
    if (status[3:0] != 4'b0001 || status[11:4] != 8'h0)
      fail($sformatf("MBIST_STATUS after a TAP reset during MBIST reads %h", status));
    model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h2000, 16'hFFFF, 0);
    model.push_unit(1'b0, EEW_32, TCM_BASE + 32'h2000, 16'hFFFF, 0);
    run_items("traffic after MBIST");

    // rst_n straight to the flops in test mode, with scan_en low
    test_mode = 1'b1;
    start = model.n_items;
    background_traffic(20, TCM_BASE + 32'h2000);
    release_items();
    cycles(30);
    clk_reset(3, 1'b1);
    forget_stores(start);
    after_reset_traffic("first access after a reset in test mode", 1'b1);
    test_mode = 1'b0;
    background_traffic(10, TCM_BASE + 32'h2000);
    run_items("traffic after test mode");
  endtask

  // TAP and MBIST
  task automatic test_mbist();
    bit [63:0] value;
    bit [11:0] status;
    int done_at;
    int figure;
    int i;
    int younger;
    int older_completions;

    tap_read_idcode("IDCODE after TAP reset");
    tap_instruction(IR_BYPASS);
    tap_data(20, 64'h9_6A5C, value);
    if (value[19:0] != 20'h2_D4B8) fail($sformatf("BYPASS shifted out %h", value[19:0]));
    tap_instruction(4'b0110);
    tap_data(8, 64'hFF, value);
    if (value[7:0] != 8'hFE) fail($sformatf("unused code 0110 shifted out %h, expected BYPASS", value[7:0]));
    tap_instruction(IR_IDCODE);
    tap_read_idcode("IDCODE selected by code");

    // Scans that stop in Pause, and scans with no Shift state
    tap_scan_paused(1'b1, 4, 2, 64'(IR_IDCODE), value);
    if (value[3:0] != 4'b0101) fail($sformatf("Capture-IR gave %b across a pause, expected 0101", value[3:0]));
    tap_scan_paused(1'b0, 32, 13, 64'h0, value);
    if (value[31:0] != IDCODE_VALUE) fail($sformatf("IDCODE reads %h across a pause", value[31:0]));
    tap_scan_paused(1'b0, 0, 0, 64'h0, value);
    tap_read_idcode("IDCODE after a data scan with no Shift state");
    tap_scan_paused(1'b1, 0, 0, 64'h0, value);
    tap_data(8, 64'hFF, value);
    if (value[7:0] != 8'hFE) fail($sformatf("instruction 0101 left by Capture-IR shifted out %h, expected BYPASS", value[7:0]));
    tap_instruction(IR_IDCODE);

    tap_mbist_status(status);
    if (status[3:0] != 4'b0000) fail($sformatf("MBIST_STATUS before any MBIST reads %h", status));

    // MBIST from idle
    wait_idle("before MBIST");
    tap_mbist_start();
    begin
      int requested = tap_update_cycle;
      wait_status(32'h2, 32'h2, 2000, "MBIST running", done_at);
      readies_must_be_low = 1'b1;
      tap_mbist_status(status);
      if (status[3:0] != 4'b1000) fail($sformatf("MBIST_STATUS while running reads %h", status));
      // A second request now would end past the limit if it restarted the test.
      tap_mbist_start();
      cycles(200);
      readies_must_be_low = 1'b0;
      wait_status(32'h4, 32'h4, 12000, "MBIST done", done_at);
      if (done_at >= 0) begin
        figure = done_at - requested;
        $display("FIGURE mbist_cycles %0d", figure);
        if (figure >= 11000) fail($sformatf("MBIST took %0d cycles", figure));
        if (figure < 10240) fail($sformatf("MBIST done after %0d cycles, short of 10 operations on each word of four macros", figure));
      end
    end
    model.mem_forget();
    csr_expect(CSR_STATUS, 32'h1E, 32'h04, "STATUS after MBIST");
    tap_mbist_status(status);
    if (status != 12'h001) fail($sformatf("MBIST_STATUS after MBIST reads %h", status));

    // Traffic right after done
    if (!ld_req_ready || !st_req_ready) fail("ready low after MBIST done");
    for (int n = 0; n < 8; n++) model.push_unit(1'b1, EEW_32, TCM_BASE + 32'(64 * n), 16'hFFFF, 0);
    for (int n = 0; n < 8; n++) model.push_unit(1'b0, EEW_32, TCM_BASE + 32'(64 * n), 16'hFFFF, 0);
    run_items("traffic right after MBIST");

    // Planted macro faults
    // A data bit stuck at 0 in the first row of one macro
    fakeram7_fault_pkg::clear_faults();
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::STUCK_AT, 3, 1, 0, 5, 1'b0);
    mbist_with_faults("a stuck data bit in bank 3", 8'b0000_1000);

    // One fault of each kind in seven banks, at the first and last rows, with bank 3
    // now clean. The aggressor above its victim is found only by the descending (r0,w1)
    // and the one below only by the descending (r1,w0).
    fakeram7_fault_pkg::clear_faults();
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::STUCK_AT, 0, 0, 255, 31, 1'b1);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::STUCK_AT, 1, 3, 255, 33, 1'b0);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::STUCK_AT, 2, 2, 0, 32, 1'b1);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::TRANSITION, 4, 1, 255, 7, 1'b1);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::READ_DESTRUCTIVE, 5, 3, 0, 12, 1'b0);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::COUPLING, 6, 0, 254, 20, 1'b1, 255, 1'b1);
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::COUPLING, 7, 2, 1, 26, 1'b1, 0, 1'b0);
    mbist_with_faults("faults in seven banks", 8'b1111_0111);
    fakeram7_fault_pkg::clear_faults();

    // A clk reset clears the result of a failed test without reporting an abort.
    clk_reset(2, 1'b0);
    after_reset_traffic("access after a reset that clears a failed MBIST", 1'b0);
    csr_expect(CSR_STATUS, 32'h1E, 32'h0, "STATUS after a reset that clears a failed MBIST");
    tap_idle(8);
    tap_mbist_status(status);
    if (status != 12'h000) fail($sformatf("MBIST_STATUS after a reset that clears a failed MBIST reads %h", status));
    abort_early(0);

    // MBIST start with an instruction half accepted
    background_traffic(6, TCM_BASE);
    i = model.new_item(1'b0, MODE_UNIT, EEW_32, 5'd9, TCM_BASE + 32'h40);
    model.it_gap[i][2] = 900;
    model.push_item();
    release_items();
    while (model.it_handshake[i][1] < 0) @(negedge clk);
    tap_mbist_start();

    // Younger beats offered during the hold wait for MBIST, apart from what the input buffers take.
    wait_status(32'h2, 32'h2, 2000, "MBIST hold after the half-sent load", done_at);
    older_completions = model.n_cpl;
    younger = model.n_items;
    model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h180, 16'hFFFF, 0);
    model.push_unit(1'b0, EEW_32, TCM_BASE + 32'h180, 16'hFFFF, 0);
    release_items();
    while (cpl_ptr < older_completions) @(negedge clk);
    cycles(20);
    readies_must_be_low = 1'b1;
    cycles(800);
    readies_must_be_low = 1'b0;
    for (int port = 0; port < 2; port++) begin
      int taken = 0;
      for (int j = 0; j < 4; j++)
        if (model.it_handshake[younger + 1 - port][j] >= 0) taken++;
      if (taken > 2)
        fail($sformatf("%0d beats of a younger instruction taken on port %0d before MBIST ended", taken, port));
    end
    wait_status(32'h4, 32'h4, 12000, "MBIST done after mid-traffic start", done_at);
    model.mem_forget();
    wait_done(1000, "traffic after the mid-traffic MBIST");
    abort_early(4);

    // clk reset during MBIST aborts it, and the old request does not restart it
    tap_mbist_start();
    wait_status(32'h2, 32'h2, 2000, "MBIST running before the reset", done_at);
    cycles(300);
    clk_reset(4, 1'b1);
    model.mem_forget();
    after_reset_traffic("access after a reset during MBIST", 1'b0);
    tap_mbist_status(status);
    if (status[3:0] != 4'b0100) fail($sformatf("MBIST_STATUS after a clk reset during MBIST reads %h", status));
    csr_expect(CSR_STATUS, 32'h6, 32'h0, "STATUS after a clk reset during MBIST");

    // A request made while clk is in reset is not acted upon
    rst_n = 1'b0;
    @(negedge clk);
    discard_request = 1'b1;
    tap_mbist_start();
    cycles(20);
    rst_n = 1'b1;
    model.next_tag = 4'd0;
    after_reset_traffic("access after a reset with an MBIST request", 1'b0);
    for (int n = 0; n < 6; n++) begin
      csr_expect(CSR_STATUS, 32'h6, 32'h0, "STATUS after a request made in reset");
      cycles(150);
    end
    background_traffic(20, TCM_BASE + 32'h2000);
    run_items("traffic after a request made in reset");

    // A new request runs
    tap_mbist_start();
    wait_status(32'h4, 32'h4, 12000, "MBIST done after a new request", done_at);
    model.mem_forget();
    tap_mbist_status(status);
    if (status[3:0] != 4'b0001 || status[11:4] != 8'h0) fail($sformatf("MBIST_STATUS after the new run reads %h", status));
    for (int n = 0; n < 4; n++) model.push_unit(1'b1, EEW_32, TCM_BASE + 32'(64 * n), 16'hFFFF, 0);
    for (int n = 0; n < 4; n++) model.push_unit(1'b0, EEW_32, TCM_BASE + 32'(64 * n), 16'hFFFF, 0);
    run_items("traffic after the new run");
    abort_early(8);
  endtask

  // One MBIST run with the faults planted in the macro models. Done and fail are
  // set with exactly the failing banks, the readies rise again, and traffic away
  // from the faulty rows behaves as usual, since the TCM is rewritten before it is read.
  task automatic mbist_with_faults(string what, bit [7:0] failing);
    bit [11:0] status;
    int done_at;
    wait_idle($sformatf("before MBIST with %s", what));
    tap_mbist_start();
    wait_status(32'h2, 32'h2, 2000, $sformatf("MBIST running with %s", what), done_at);
    wait_status(32'h6, 32'h4, 12000, $sformatf("MBIST done with %s", what), done_at);
    model.mem_forget();
    csr_expect(CSR_STATUS, 32'h1E, 32'h0C, $sformatf("STATUS after MBIST with %s", what));
    tap_mbist_status(status);
    if (status != {failing, 4'b0011})
      fail($sformatf("MBIST_STATUS after MBIST with %s reads %h, expected %h", what, status, {failing, 4'b0011}));

    if (!ld_req_ready || !st_req_ready) fail($sformatf("ready low after MBIST with %s", what));
    for (int n = 0; n < 8; n++) model.push_unit(1'b1, EEW_32, TCM_BASE + 32'h2000 + 32'(64 * n), 16'hFFFF, 0);
    for (int n = 0; n < 8; n++) model.push_unit(1'b0, EEW_32, TCM_BASE + 32'h2000 + 32'(64 * n), 16'hFFFF, 0);
    run_items($sformatf("traffic after MBIST with %s", what));
    csr_expect(CSR_STATUS, 32'h1E, 32'h0C, $sformatf("STATUS after traffic that follows MBIST with %s", what));
  endtask

  // A clk reset soon after a start, once STATUS shows the test running but perhaps before the
  // TAP has heard so. STATUS is polled from the Update-DR edge on, while the TAP returns to
  // Run-Test/Idle. Each call follows a test that ran to the end, which clears the aborted flag.
  task automatic abort_early(int delay);
    bit [11:0] status;
    int ignored;
    int updated = tap_update_cycle;
    fork
      tap_mbist_start();
      begin
        while (tap_update_cycle == updated) @(negedge clk);
        wait_status(32'h2, 32'h2, 2000, "MBIST running before an early reset", ignored);
        cycles(delay);
        clk_reset(3, 1'b0);
      end
    join
    model.mem_forget();
    after_reset_traffic("access after an early reset during MBIST", 1'b0);
    tap_mbist_status(status);
    if (status[3:0] != 4'b0100)
      fail($sformatf("MBIST_STATUS after a clk reset %0d cycles into MBIST reads %h", delay, status));
  endtask

  // Random mixes from the reference model's case file
  bit [31:0] case_words [CASE_WORDS];

  task automatic test_random();
    string path;
    int p = 4;
    int count;
    int rsp_count;
    int cpl_count;
    int rsp_base = model.n_rsp;
    int cpl_base = model.n_cpl;
    path = $sformatf("tests/cases/random_%0d.hex", seed);
    for (int k = 0; k < CASE_WORDS; k++) case_words[k] = 32'hDEAD_BEEF;
    $readmemh(path, case_words);
    if (case_words[0] != 32'h564C_5355) begin
      fail($sformatf("case file %s missing or unreadable", path));
      return;
    end
    count = int'(case_words[1]);
    rsp_count = int'(case_words[2]);
    cpl_count = int'(case_words[3]);
    flush_delay_max = 6;
    for (int n = 0; n < count; n++) begin
      bit [31:0] header = case_words[p];
      int i = model.new_item(header[31], header[29:28], header[25:24], header[20:16], case_words[p + 1]);
      p += 2;
      if (int'(header[7:0]) != model.it_beats[i]) fail($sformatf("case instruction %0d has %0d beats", n, header[7:0]));
      for (int j = 0; j < int'(header[7:0]); j++) begin
        model.it_be[i][j] = case_words[p][15:0];
        model.it_gap[i][j] = int'(case_words[p][31:16]);
        for (int l = 0; l < 4; l++) begin
          model.it_offset[i][j][32*l +: 32] = case_words[p + 1 + l];
          model.it_data[i][j][32*l +: 32] = case_words[p + 5 + l];
        end
        p += 9;
      end
      model.push_item();
    end

    // The bench's model and the reference model must agree before the unit is judged.
    if (model.n_rsp - rsp_base != rsp_count || model.n_cpl - cpl_base != cpl_count)
      fail($sformatf("reference model expects %0d responses and %0d completions, bench model %0d and %0d",
                     rsp_count, cpl_count, model.n_rsp - rsp_base, model.n_cpl - cpl_base));
    for (int e = 0; e < rsp_count && e < model.n_rsp - rsp_base; e++) begin
      bit [31:0] head = case_words[p];
      bit [127:0] data = {case_words[p + 6], case_words[p + 5], case_words[p + 4], case_words[p + 3]};
      int r = rsp_base + e;
      bit [127:0] mask = '0;
      for (int k = 0; k < 16; k++) if (model.er_known[r][k]) mask[8*k +: 8] = 8'hFF;
      if (head[31:28] != model.er_seq[r] || head[25:24] != model.er_beat[r] || head[15:0] != model.er_be[r]
          || case_words[p + 1][19:0] != model.er_vd[r] || case_words[p + 2][15:0] != model.er_known[r]
          || (data & mask) != (model.er_data[r] & mask))
        fail($sformatf("reference model and bench model differ at response %0d", e));
      p += 7;
    end
    p = 4;
    for (int n = 0; n < count; n++) p += 2 + 9 * int'(case_words[p][7:0]);
    p += 7 * rsp_count;
    for (int c = 0; c < cpl_count && c < model.n_cpl - cpl_base; c++) begin
      bit [31:0] head = case_words[p];
      int k = cpl_base + c;
      if (head[31:28] != model.ec_seq[k] || head[24] != model.ec_store[k] || head[20] != model.ec_fault[k] || head[17:16] != model.ec_cause[k]
          || head[13:12] != model.ec_error[k] || head[5:0] != model.ec_element[k] || case_words[p + 1] != model.ec_address[k])
        fail($sformatf("reference model and bench model differ at completion %0d", c));
      p += 2;
    end
    run_items("random mix", 60000);
  endtask

  // ------------------------------------------------------------------
  // Run control
  // ------------------------------------------------------------------

  initial begin
    model = new;
    rst_n = 1'b1;
    trst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    req_flush = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    ld_req_valid = 1'b0;
    ld_req_seq = '0;
    ld_req_beat = '0;
    ld_req_last = 1'b0;
    ld_req_mode = '0;
    ld_req_eew = '0;
    ld_req_vd = '0;
    ld_req_base = '0;
    ld_req_offset = '0;
    ld_req_be = '0;
    st_req_valid = 1'b0;
    st_req_seq = '0;
    st_req_beat = '0;
    st_req_last = 1'b0;
    st_req_mode = '0;
    st_req_eew = '0;
    st_req_base = '0;
    st_req_offset = '0;
    st_req_be = '0;
    st_req_data = '0;

    errors = 0;
    cycle = 0;
    model.n_items = 0;
    released = 0;
    model.next_tag = 4'd0;
    model.n_rsp = 0;
    model.n_cpl = 0;
    rsp_ptr = 0;
    cpl_ptr = 0;
    for (int port = 0; port < 2; port++) begin
      drive_item[port] = -1;
      drive_beat[port] = 0;
      drive_gap[port] = 0;
      drive_valid[port] = 1'b0;
      drive_scan[port] = 0;
      handshakes[port] = 0;
      first_handshake[port] = -1;
      last_handshake[port] = -1;
    end
    first_response = -1;
    last_response = -1;
    max_latency = 0;
    check_latency = 1'b0;
    flush_pending = 1'b0;
    flush_item = 0;
    flush_wait = 0;
    flush_pulse = 1'b0;
    flush_hold = 1'b0;
    flush_delay_max = 2;
    spurious_flush = 1'b0;
    faults_seen = 0;
    discard_request = 1'b0;
    boot_done = 1'b0;
    reset_edges = 0;
    release_edges = 0;
    expect_ready_after_reset = 1'b0;
    readies_must_be_low = 1'b0;
    csr_req_edges = 0;
    csr_ack_seen = 1'b0;
    csr_ack_data = '0;
    csr_ack_last = 1'b0;
    tap_update_cycle = 0;
    model.mem_inject = 1'b0;
    model.mem_forget();
    fakeram7_fault_pkg::clear_faults();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model.rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) ^ (64'(test_name.len()) << 40);
    for (int k = 0; k < test_name.len(); k++) model.rng_state ^= 64'(test_name[k]) << (8 * (k % 5));
    void'(model.rand32());

    // Both resets at start; the TAP's lasts a few tck periods.
    #(period_ns * 0.3);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    expect_ready_after_reset = test_name == "reset";
    rst_n = 1'b1;
    #45;
    trst_n = 1'b1;
    tap_idle(2);
    while (release_edges < 4) @(negedge clk);
    expect_ready_after_reset = 1'b0;

    case (test_name)
      "workload": test_stream(1'b0);
      "masked": test_stream(1'b1);
      "seg": test_seg();
      "latency": test_latency();
      "order": test_order();
      "gather": test_gather();
      "fault": test_fault();
      "parity": test_parity();
      "reset": test_reset();
      "mbist": test_mbist();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(30);
    if (rsp_ptr != model.n_rsp || cpl_ptr != model.n_cpl) fail("responses or completions outstanding at the end");
    $display("BENCH %0d items, %0d response beats, %0d completions, %0d faults, %0d cycles",
             model.n_items, model.n_rsp, model.n_cpl, faults_seen, cycle);
    errors += model.problems;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    int limit = 120000;
    while (cycle < limit) @(negedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", limit, test_name);
    $finish;
  end

endmodule

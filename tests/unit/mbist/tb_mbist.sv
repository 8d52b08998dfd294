// ---------------------------------------------------------------------------
// tb_mbist.sv    Fault injection testbench of the memory test
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

`define CORE(name) dut.name.u_macro.i_SRAM_1P_behavioral_bm_bist

// Pin faults are forced on the model's own multiplexed wires, which equal the
// functional pins while A_BIST_EN is tied low
`define FORCE_PINS(name) begin \
    force `CORE(name).ADDR_MUX = (`CORE(name).A_ADDR & ~address_zero) | address_one; \
    force `CORE(name).DIN_MUX  = (`CORE(name).A_DIN & ~din_zero) | din_one; \
    force `CORE(name).MEN_MUX  = (`CORE(name).A_MEN & ~enable_zero[0]) | enable_one[0]; \
    force `CORE(name).WEN_MUX  = (`CORE(name).A_WEN & ~enable_zero[1]) | enable_one[1]; \
    force `CORE(name).REN_MUX  = (`CORE(name).A_REN & ~enable_zero[2]) | enable_one[2]; \
    force `CORE(name).A_DOUT   = (`CORE(name).dr_r & ~dout_zero) | dout_one; \
  end

`define RELEASE_PINS(name) begin \
    release `CORE(name).ADDR_MUX; \
    release `CORE(name).DIN_MUX; \
    release `CORE(name).MEN_MUX; \
    release `CORE(name).WEN_MUX; \
    release `CORE(name).REN_MUX; \
    release `CORE(name).A_DOUT; \
  end

`define SAMPLE_PINS(name) begin \
    access.enable  = `CORE(name).MEN_MUX; \
    access.write   = `CORE(name).WEN_MUX; \
    access.read    = `CORE(name).REN_MUX; \
    access.address = `CORE(name).ADDR_MUX; \
    access.data    = `CORE(name).DIN_MUX; \
  end

// Read capture registers are loaded through a released force, the usual
// deposit on a register that the design drives
`define LOAD_READ(name, word) begin \
    force dut.name.rd_data = word; \
    #1 release dut.name.rd_data; \
  end

// ===========================================================================
// Fault models
// ===========================================================================

package mbist_faults;

  typedef enum int {
    NONE,
    CELL_SA0, CELL_SA1, TRANSITION_UP, TRANSITION_DOWN,
    ALIAS, NO_CELL,
    COLUMN_INVERSION, COLUMN_IDEMPOTENT, WORD_INVERSION, WORD_IDEMPOTENT,
    ADDRESS_PIN, DIN_PIN, DOUT_PIN, MEN_PIN, WEN_PIN, REN_PIN
  } kind_t;

  // Victim and aggressor: a cell is (address, bit). For ALIAS the aggressor
  // address is the word that the victim address reaches instead of its own.
  typedef struct {
    kind_t    kind;
    int       macro;
    int       address;
    int       bit_index;
    int       aggressor_address;
    int       aggressor_bit;
    bit       rising;
    bit       value;
  } fault_t;

  typedef struct {
    bit          enable;
    bit          write;
    bit          read;
    logic [7:0]  address;
    logic [47:0] data;
  } access_t;

  // The PDK model gives no function to A_MEN and A_REN stuck at 1
  function automatic bit known_undetectable(fault_t fault);
    return fault.kind inside {MEN_PIN, REN_PIN} && fault.value;
  endfunction

  function automatic bit is_pin(kind_t kind);
    return kind inside {ADDRESS_PIN, DIN_PIN, DOUT_PIN, MEN_PIN, WEN_PIN, REN_PIN};
  endfunction

  function automatic string describe(fault_t fault);
    string edge_name;
    edge_name = fault.rising ? "up" : "down";
    case (fault.kind)
      CELL_SA0, CELL_SA1, TRANSITION_UP, TRANSITION_DOWN:
        return $sformatf("%s a%0d b%0d", fault.kind.name(), fault.address, fault.bit_index);
      ALIAS:
        return $sformatf("ALIAS a%0d reaches a%0d", fault.address, fault.aggressor_address);
      NO_CELL:
        return $sformatf("NO_CELL a%0d", fault.address);
      COLUMN_INVERSION, WORD_INVERSION:
        return $sformatf("%s %s a%0d b%0d -> a%0d b%0d", fault.kind.name(), edge_name,
                         fault.aggressor_address, fault.aggressor_bit, fault.address, fault.bit_index);
      COLUMN_IDEMPOTENT, WORD_IDEMPOTENT:
        return $sformatf("%s %s a%0d b%0d -> a%0d b%0d = %0d", fault.kind.name(), edge_name,
                         fault.aggressor_address, fault.aggressor_bit, fault.address, fault.bit_index,
                         fault.value);
      ADDRESS_PIN, DIN_PIN, DOUT_PIN:
        return $sformatf("%s %0d stuck at %0d", fault.kind.name(), fault.bit_index, fault.value);
      MEN_PIN, WEN_PIN, REN_PIN:
        return $sformatf("%s stuck at %0d", fault.kind.name(), fault.value);
      default:
        return "NONE";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Array with the fault's behaviour
  // ---------------------------------------------------------------------------

  // The array is reached through word reads and writes, so the same access
  // rules serve the reference run and the PDK model of the faulty macro
  virtual class array_t;
    pure virtual function logic [47:0] get_word(int address);
    pure virtual function void put_word(int address, logic [47:0] word);
    pure virtual function void put_dout(logic [47:0] word);
  endclass

  // Cell faults act on the access that the pins present; pin faults have
  // already changed the access
  function automatic void cell_access(array_t array, fault_t fault, access_t access);
    int          address;
    logic [47:0] old_word;
    logic [47:0] new_word;
    logic [47:0] victim_word;
    bit          transition;

    if (!access.enable || !(access.write || access.read)) return;
    address = access.address;
    if (fault.kind == NO_CELL && address == fault.address) return;
    if (fault.kind == ALIAS && address == fault.address) address = fault.aggressor_address;

    if (!access.write) begin
      array.put_dout(array.get_word(address));
      return;
    end

    old_word = array.get_word(address);
    new_word = access.data;
    case (fault.kind)
      CELL_SA0, CELL_SA1:
        if (address == fault.address) new_word[fault.bit_index] = (fault.kind == CELL_SA1);
      TRANSITION_UP:
        if (address == fault.address && !old_word[fault.bit_index]) new_word[fault.bit_index] = 1'b0;
      TRANSITION_DOWN:
        if (address == fault.address && old_word[fault.bit_index]) new_word[fault.bit_index] = 1'b1;
      WORD_INVERSION, WORD_IDEMPOTENT:
        if (address == fault.address) begin
          transition = (old_word[fault.aggressor_bit] == !fault.rising)
                     && (new_word[fault.aggressor_bit] == fault.rising);
          // A victim written with a new value in the same write takes it
          if (transition && new_word[fault.bit_index] == old_word[fault.bit_index]) begin
            new_word[fault.bit_index] = (fault.kind == WORD_INVERSION) ? !old_word[fault.bit_index]
                                                                         : fault.value;
          end
        end
      default: ;
    endcase
    array.put_word(address, new_word);

    if (fault.kind inside {COLUMN_INVERSION, COLUMN_IDEMPOTENT} && address == fault.aggressor_address) begin
      transition = (old_word[fault.aggressor_bit] == !fault.rising)
                 && (new_word[fault.aggressor_bit] == fault.rising);
      if (transition) begin
        victim_word = array.get_word(fault.address);
        victim_word[fault.bit_index] = (fault.kind == COLUMN_INVERSION) ? !victim_word[fault.bit_index]
                                                                         : fault.value;
        array.put_word(fault.address, victim_word);
      end
    end

    // Write-through, as the PDK model does with A_REN high
    if (access.read) array.put_dout(new_word);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference run of the algorithm
  // ---------------------------------------------------------------------------

  class reference_array extends array_t;
    logic [47:0] words [256];
    logic [47:0] dout;
    virtual function logic [47:0] get_word(int address);
      return words[address];
    endfunction
    virtual function void put_word(int address, logic [47:0] word);
      words[address] = word;
    endfunction
    virtual function void put_dout(logic [47:0] word);
      dout = word;
    endfunction
  endclass

  typedef struct {
    bit       failed;
    int       element;
    int       address;
    int       bit_index;
  } diagnosis_t;

  // Bit j of a pattern word is value xor (alternate and j odd)
  function automatic logic [47:0] pattern(bit value, bit alternate);
    for (int j = 0; j < 48; j++) pattern[j] = value ^ (alternate & j[0]);
  endfunction

  // Runs March C- on the solid and the checkerboard background and the word
  // element on one macro from a cleared array, as the test sequence is
  // documented, and returns the first read that differs. A read carries the
  // complement of its expected word on A_DIN, so that a read turned into a
  // write shows.
  function automatic diagnosis_t reference_run(fault_t fault);
    reference_array array;
    diagnosis_t     result;
    bit             word_values [9]   = '{0, 0, 1, 1, 0, 1, 1, 0, 0};
    bit             word_checkers [9] = '{0, 1, 0, 1, 0, 1, 0, 1, 0};

    array = new();
    foreach (array.words[address]) array.words[address] = '0;
    array.dout = '0;
    if (fault.kind == CELL_SA1) array.words[fault.address][fault.bit_index] = 1'b1;
    result.failed = 1'b0;

    for (int element = 0; element < 13; element++) begin
      bit alternate;
      int base;
      bit down;
      alternate = (element >= 6 && element <= 11);
      base    = element % 6;
      down    = (element < 12) && (base == 3 || base == 4);
      for (int step = 0; step < 256; step++) begin
        int address;
        address = down ? 255 - step : step;
        if (element == 12) begin
          for (int index = 0; index < 9; index++) begin
            operate(array, fault, 1'b1, address, pattern(word_values[index], word_checkers[index]),
                    element, result);
            operate(array, fault, 1'b0, address, pattern(word_values[index], word_checkers[index]),
                    element, result);
          end
        end else begin
          bit value;
          case (base)
            0: begin
              value = 1'b0 ^ (alternate & address[0]);
              operate(array, fault, 1'b1, address, pattern(value, alternate), element, result);
            end
            1, 3: begin
              value = 1'b0 ^ (alternate & address[0]);
              operate(array, fault, 1'b0, address, pattern(value, alternate), element, result);
              operate(array, fault, 1'b1, address, pattern(!value, alternate), element, result);
            end
            2, 4: begin
              value = 1'b1 ^ (alternate & address[0]);
              operate(array, fault, 1'b0, address, pattern(value, alternate), element, result);
              operate(array, fault, 1'b1, address, pattern(!value, alternate), element, result);
            end
            default: begin
              value = 1'b0 ^ (alternate & address[0]);
              operate(array, fault, 1'b0, address, pattern(value, alternate), element, result);
            end
          endcase
        end
      end
    end
    return result;
  endfunction

  // One write or read of the reference run, with the pins' faults applied
  function automatic void operate(reference_array array, fault_t fault, bit write, int address,
                                  logic [47:0] word, int element, ref diagnosis_t result);
    access_t     access;
    logic [47:0] seen;
    logic [47:0] difference;

    access.enable  = 1'b1;
    access.write   = write;
    access.read    = !write;
    access.address = 8'(address);
    access.data    = write ? word : ~word;
    case (fault.kind)
      ADDRESS_PIN: access.address[fault.bit_index] = fault.value;
      DIN_PIN:     access.data[fault.bit_index]    = fault.value;
      MEN_PIN:     access.enable = fault.value;
      WEN_PIN:     access.write  = fault.value;
      REN_PIN:     access.read   = fault.value;
      default: ;
    endcase
    cell_access(array, fault, access);

    if (write) return;
    seen = array.dout;
    if (fault.kind == DOUT_PIN) seen[fault.bit_index] = fault.value;
    difference = seen ^ word;
    if (difference != 0 && !result.failed) begin
      result.failed  = 1'b1;
      result.element = element;
      result.address = address;
      for (int j = 47; j >= 0; j--) if (difference[j]) result.bit_index = j;
    end
  endfunction

endpackage

// ===========================================================================
// Testbench
// ===========================================================================

module tb_mbist;

  import mbist_faults::*;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  // s_axi_aclk runs at half the core clock with its rising edges on those of
  // clk; both are set in one process so that neither domain sees the other's
  // edge a delta late
  int   core_half = 3571;
  logic clk        = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rpt_clk    = 1'b0;

  initial forever begin
    #(core_half);
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #(core_half);
    clk = 1'b0;
  end

  initial begin
    #(1234);
    forever #(4000) rpt_clk = ~rpt_clk;
  end

  logic         rst_n         = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         rpt_rst_n     = 1'b0;
  logic         sym_ready;
  logic [127:0] ifft_data;
  logic         ifft_last;
  logic         ifft_valid;
  logic         rpt_ready;

  logic [7:0]   s_axi_awaddr  = 8'h00;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata   = 32'h0;
  logic [3:0]   s_axi_wstrb   = 4'h0;
  logic         s_axi_wvalid  = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [7:0]   s_axi_araddr  = 8'h00;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;
  logic [7:0]   scan_out;
  logic         test_mode     = 1'b0;

  koloa_thp #(.ROT_MACS(2)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_data      (48'h0),
    .sym_last      (1'b0),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .ifft_data     (ifft_data),
    .ifft_last     (ifft_last),
    .ifft_valid    (ifft_valid),
    .ifft_ready    (1'b1),
    .rpt_clk       (rpt_clk),
    .rpt_rst_n     (rpt_rst_n),
    .rpt_data      (32'h0),
    .rpt_valid     (1'b0),
    .rpt_last      (1'b0),
    .rpt_ready     (rpt_ready),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_MBIST_CTRL   = 8'h28;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h2C;
  localparam logic [7:0] ADDR_MBIST_DIAG   = 8'h30;

  string macro_names [10] = '{"u_inbuf0", "u_inbuf1", "u_est0", "u_est1", "u_rot0a", "u_rot0b",
                               "u_rot1a", "u_rot1b", "u_fba", "u_fbb"};

  // ---------------------------------------------------------------------------
  // AXI4-Lite
  // ---------------------------------------------------------------------------

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge s_axi_aclk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do @(posedge s_axi_aclk); while (!s_axi_arready);
    #1;
    s_axi_arvalid = 1'b0;
    do @(posedge s_axi_aclk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge s_axi_aclk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    do @(posedge s_axi_aclk); while (!(s_axi_awready && s_axi_wready));
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (!s_axi_bvalid) @(posedge s_axi_aclk);
    @(posedge s_axi_aclk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // PDK model access
  // ---------------------------------------------------------------------------

  function automatic logic [47:0] get_memory(int macro, int address);
    case (macro)
      0: return `CORE(u_inbuf0).memory[address];
      1: return `CORE(u_inbuf1).memory[address];
      2: return `CORE(u_est0).memory[address];
      3: return `CORE(u_est1).memory[address];
      4: return `CORE(u_rot0a).memory[address];
      5: return `CORE(u_rot0b).memory[address];
      6: return `CORE(u_rot1a).memory[address];
      7: return `CORE(u_rot1b).memory[address];
      8: return `CORE(u_fba).memory[address];
      default: return `CORE(u_fbb).memory[address];
    endcase
  endfunction

  function automatic void put_memory(int macro, int address, logic [47:0] word);
    case (macro)
      0: `CORE(u_inbuf0).memory[address] = word;
      1: `CORE(u_inbuf1).memory[address] = word;
      2: `CORE(u_est0).memory[address] = word;
      3: `CORE(u_est1).memory[address] = word;
      4: `CORE(u_rot0a).memory[address] = word;
      5: `CORE(u_rot0b).memory[address] = word;
      6: `CORE(u_rot1a).memory[address] = word;
      7: `CORE(u_rot1b).memory[address] = word;
      8: `CORE(u_fba).memory[address] = word;
      default: `CORE(u_fbb).memory[address] = word;
    endcase
  endfunction

  function automatic logic [47:0] get_dout(int macro);
    case (macro)
      0: return `CORE(u_inbuf0).dr_r;
      1: return `CORE(u_inbuf1).dr_r;
      2: return `CORE(u_est0).dr_r;
      3: return `CORE(u_est1).dr_r;
      4: return `CORE(u_rot0a).dr_r;
      5: return `CORE(u_rot0b).dr_r;
      6: return `CORE(u_rot1a).dr_r;
      7: return `CORE(u_rot1b).dr_r;
      8: return `CORE(u_fba).dr_r;
      default: return `CORE(u_fbb).dr_r;
    endcase
  endfunction

  function automatic void put_dout(int macro, logic [47:0] word);
    case (macro)
      0: `CORE(u_inbuf0).dr_r = word;
      1: `CORE(u_inbuf1).dr_r = word;
      2: `CORE(u_est0).dr_r = word;
      3: `CORE(u_est1).dr_r = word;
      4: `CORE(u_rot0a).dr_r = word;
      5: `CORE(u_rot0b).dr_r = word;
      6: `CORE(u_rot1a).dr_r = word;
      7: `CORE(u_rot1b).dr_r = word;
      8: `CORE(u_fba).dr_r = word;
      default: `CORE(u_fbb).dr_r = word;
    endcase
  endfunction

  function automatic access_t sample_pins(int macro);
    access_t access;
    case (macro)
      0: `SAMPLE_PINS(u_inbuf0)
      1: `SAMPLE_PINS(u_inbuf1)
      2: `SAMPLE_PINS(u_est0)
      3: `SAMPLE_PINS(u_est1)
      4: `SAMPLE_PINS(u_rot0a)
      5: `SAMPLE_PINS(u_rot0b)
      6: `SAMPLE_PINS(u_rot1a)
      7: `SAMPLE_PINS(u_rot1b)
      8: `SAMPLE_PINS(u_fba)
      default: `SAMPLE_PINS(u_fbb)
    endcase
    return access;
  endfunction

  logic [7:0]  address_zero = '0;
  logic [7:0]  address_one  = '0;
  logic [47:0] din_zero     = '0;
  logic [47:0] din_one      = '0;
  logic [47:0] dout_zero    = '0;
  logic [47:0] dout_one     = '0;
  logic [2:0]  enable_zero  = '0;
  logic [2:0]  enable_one   = '0;

  task automatic force_pins(int macro);
    case (macro)
      0: `FORCE_PINS(u_inbuf0)
      1: `FORCE_PINS(u_inbuf1)
      2: `FORCE_PINS(u_est0)
      3: `FORCE_PINS(u_est1)
      4: `FORCE_PINS(u_rot0a)
      5: `FORCE_PINS(u_rot0b)
      6: `FORCE_PINS(u_rot1a)
      7: `FORCE_PINS(u_rot1b)
      8: `FORCE_PINS(u_fba)
      default: `FORCE_PINS(u_fbb)
    endcase
  endtask

  task automatic release_pins(int macro);
    case (macro)
      0: `RELEASE_PINS(u_inbuf0)
      1: `RELEASE_PINS(u_inbuf1)
      2: `RELEASE_PINS(u_est0)
      3: `RELEASE_PINS(u_est1)
      4: `RELEASE_PINS(u_rot0a)
      5: `RELEASE_PINS(u_rot0b)
      6: `RELEASE_PINS(u_rot1a)
      7: `RELEASE_PINS(u_rot1b)
      8: `RELEASE_PINS(u_fba)
      default: `RELEASE_PINS(u_fbb)
    endcase
  endtask

  // Functional reads leave a word in every read capture register. Loading one
  // in each before a run shows a read word that leaves its channel unselected.
  task automatic load_read_registers();
    `LOAD_READ(u_inbuf0, {$urandom, $urandom})
    `LOAD_READ(u_inbuf1, {$urandom, $urandom})
    `LOAD_READ(u_est0, {$urandom, $urandom})
    `LOAD_READ(u_est1, {$urandom, $urandom})
    `LOAD_READ(u_rot0a, {$urandom, $urandom})
    `LOAD_READ(u_rot0b, {$urandom, $urandom})
    `LOAD_READ(u_rot1a, {$urandom, $urandom})
    `LOAD_READ(u_rot1b, {$urandom, $urandom})
    `LOAD_READ(u_fba, {$urandom, $urandom})
    `LOAD_READ(u_fbb, {$urandom, $urandom})
  endtask

  // ---------------------------------------------------------------------------
  // Cell fault engine
  // ---------------------------------------------------------------------------

  // The PDK model updates the faulty macro at the clock edge as a good array
  // would. The engine samples the pins and the words before that update and
  // rewrites the touched words and the read register at the falling edge as
  // the faulty array would have left them, well before the next access.
  class model_array extends array_t;
    int          macro;
    int          addresses [$];
    logic [47:0] words [$];
    bit          dout_set;
    logic [47:0] dout;
    virtual function logic [47:0] get_word(int address);
      foreach (addresses[index]) if (addresses[index] == address) return words[index];
      return get_memory(macro, address);
    endfunction
    virtual function void put_word(int address, logic [47:0] word);
      foreach (addresses[index]) begin
        if (addresses[index] == address) begin
          words[index] = word;
          return;
        end
      end
      addresses.push_back(address);
      words.push_back(word);
    endfunction
    virtual function void put_dout(logic [47:0] word);
      dout_set = 1'b1;
      dout     = word;
    endfunction
  endclass

  fault_t   active_fault;
  bit       engine_on = 1'b0;
  model_array pending;

  always @(posedge clk) begin
    if (engine_on) begin
      access_t access;
      access  = sample_pins(active_fault.macro);
      pending = new();
      pending.macro = active_fault.macro;
      if (access.enable && access.write) begin
        pending.put_word(access.address, get_memory(active_fault.macro, access.address));
      end
      if (access.enable && (access.write || access.read)) begin
        pending.put_dout(get_dout(active_fault.macro));
      end
      cell_access(pending, active_fault, access);
    end
  end

  always @(negedge clk) begin
    if (engine_on && pending != null) begin
      foreach (pending.addresses[index]) begin
        put_memory(active_fault.macro, pending.addresses[index], pending.words[index]);
      end
      if (pending.dout_set) put_dout(active_fault.macro, pending.dout);
      pending = null;
    end
  end

  // ---------------------------------------------------------------------------
  // Fault list
  // ---------------------------------------------------------------------------

  // Every macro takes the four inversion faults (both aggressor edges, victim
  // above and below) and the eight idempotent faults (edge, forced value and
  // side) in a column and in a word. In a word the aggressor is the even bit
  // of the pair when the victim is above and the odd bit when it is below.
  fault_t faults [$];

  function automatic int neighbour(int index, bit above, int top);
    if (above) return (index == top) ? top - 1 : index + 1;
    return (index == 0) ? 1 : index - 1;
  endfunction

  function automatic void add_fault(kind_t kind, int macro, int address, int bit_index,
                                    int aggressor_address = 0, int aggressor_bit = 0,
                                    bit rising = 1'b0, bit value = 1'b0);
    fault_t fault;
    fault.kind              = kind;
    fault.macro             = macro;
    fault.address           = address;
    fault.bit_index         = bit_index;
    fault.aggressor_address = aggressor_address;
    fault.aggressor_bit     = aggressor_bit;
    fault.rising            = rising;
    fault.value             = value;
    faults.push_back(fault);
  endfunction

  function automatic void build_faults(int seed);
    int unused;
    unused = $urandom(seed);
    for (int macro = 0; macro < 10; macro++) begin
      int address;
      int bit_index;
      int other;
      add_fault(CELL_SA0, macro, $urandom_range(255), $urandom_range(47));
      add_fault(CELL_SA1, macro, $urandom_range(255), $urandom_range(47));
      add_fault(TRANSITION_UP, macro, $urandom_range(255), $urandom_range(47));
      add_fault(TRANSITION_DOWN, macro, $urandom_range(255), $urandom_range(47));

      address = $urandom_range(255);
      other   = $urandom_range(254);
      if (other >= address) other++;
      add_fault(ALIAS, macro, address, 0, other);
      add_fault(NO_CELL, macro, $urandom_range(255), 0);

      for (int variant = 0; variant < 12; variant++) begin
        kind_t kind;
        kind    = (variant < 4) ? COLUMN_INVERSION : COLUMN_IDEMPOTENT;
        address = $urandom_range(255);
        bit_index = $urandom_range(47);
        add_fault(kind, macro, neighbour(address, variant[1], 255), bit_index, address, bit_index,
                  variant[0], variant[2]);
      end
      for (int variant = 0; variant < 12; variant++) begin
        kind_t kind;
        kind      = (variant < 4) ? WORD_INVERSION : WORD_IDEMPOTENT;
        address   = $urandom_range(255);
        bit_index = 2 * $urandom_range(23) + !variant[1];
        add_fault(kind, macro, address, neighbour(bit_index, variant[1], 47), address, bit_index,
                  variant[0], variant[2]);
      end

      for (int value = 0; value < 2; value++) begin
        add_fault(ADDRESS_PIN, macro, 0, $urandom_range(7), 0, 0, 1'b0, value[0]);
        add_fault(DIN_PIN, macro, 0, $urandom_range(47), 0, 0, 1'b0, value[0]);
        add_fault(DOUT_PIN, macro, 0, $urandom_range(47), 0, 0, 1'b0, value[0]);
        add_fault(MEN_PIN, macro, 0, 0, 0, 0, 1'b0, value[0]);
        add_fault(WEN_PIN, macro, 0, 0, 0, 0, 1'b0, value[0]);
        add_fault(REN_PIN, macro, 0, 0, 0, 0, 1'b0, value[0]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One run of the memory test
  // ---------------------------------------------------------------------------

  int errors = 0;

  // Mutant runs stop at the first error
  bit stop_on_error = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $time, what);
    if (stop_on_error) begin
      $display("BENCH FAIL: stopped at the first error");
      $error("bench failed");
      $finish;
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #1000;
    rst_n = 1'b0;
    repeat (100) if (dut.core_rst_n) @(posedge clk);
    @(posedge clk);
    #1000;
    rst_n = 1'b1;
    repeat (100) if (!dut.core_rst_n) @(posedge clk);
    if (!dut.core_rst_n) fail("core reset did not end");
  endtask

  // Ten macros of 9,728 operations and a drain of 7 cycles each
  localparam int TEST_CYCLES = 10 * (9728 + 7);

  int test_cycles;

  wire [9:0] macro_access = {
    dut.u_fbb.write_q | dut.u_fbb.read_q,       dut.u_fba.write_q | dut.u_fba.read_q,
    dut.u_rot1b.write_q | dut.u_rot1b.read_q,   dut.u_rot1a.write_q | dut.u_rot1a.read_q,
    dut.u_rot0b.write_q | dut.u_rot0b.read_q,   dut.u_rot0a.write_q | dut.u_rot0a.read_q,
    dut.u_est1.write_q | dut.u_est1.read_q,     dut.u_est0.write_q | dut.u_est0.read_q,
    dut.u_inbuf1.write_q | dut.u_inbuf1.read_q, dut.u_inbuf0.write_q | dut.u_inbuf0.read_q
  };

  logic       test_on_before  = 1'b0;
  logic [9:0] selected_before = '0;

  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n && test_on_before && (macro_access & ~selected_before) != 10'd0) begin
      fail($sformatf("macros %b accessed outside their select %b", macro_access, selected_before));
    end
    test_on_before  <= dut.test_on;
    selected_before <= dut.test_select;
  end

  // An unknown read word would pass the compare, and the selects must stay
  // low outside the test
  always @(posedge clk) begin
    if (rst_n && dut.core_rst_n) begin
      if (dut.u_mbist.read_pipe[3] && $isunknown(dut.u_mbist.word_q)) begin
        fail($sformatf("unknown read word %h compared", dut.u_mbist.word_q));
      end
      if (!dut.u_mbist.busy && dut.test_select != 10'd0) fail("test select high while idle");
      if (dut.u_mbist.busy && !$onehot(dut.test_select)) fail("test select not one-hot");
    end
  end

  always @(posedge clk) begin
    if (dut.u_mbist.busy) test_cycles++;
  end

  // Starts the test, polls until DONE and returns both registers
  logic [31:0] first_status;

  task automatic run_test(output logic [31:0] status, output logic [31:0] diagnosis,
                          output bit completed);
    int polls;
    test_cycles = 0;
    axi_write(ADDR_MBIST_CTRL, 32'h1);
    completed = 1'b0;
    for (polls = 0; polls < 500; polls++) begin
      axi_read(ADDR_MBIST_STATUS, status);
      if (polls == 0) first_status = status;
      if (status[1]) begin
        completed = 1'b1;
        break;
      end
      repeat (250) @(posedge clk);
    end
    axi_read(ADDR_MBIST_DIAG, diagnosis);
  endtask

  // ---------------------------------------------------------------------------
  // Good memories
  // ---------------------------------------------------------------------------

  task automatic good_run(int megahertz);
    logic [31:0] status;
    logic [31:0] diagnosis;
    bit          completed;
    int          period;

    period = (1000000 + megahertz / 2) / megahertz;
    @(negedge clk);
    core_half = period / 2;
    core_reset();
    load_read_registers();
    run_test(status, diagnosis, completed);
    $display("GOOD %0d MHz: STATUS %08h DIAG %08h, %0d cycles busy, %.3f ms", megahertz, status,
             diagnosis, test_cycles, test_cycles * 2.0 * core_half * 1.0e-9);
    if (!completed) fail($sformatf("no DONE at %0d MHz", megahertz));
    if (status !== 32'h0000_0002) fail($sformatf("STATUS %08h on good memories at %0d MHz", status, megahertz));
    if (diagnosis !== 32'h0) fail($sformatf("DIAG %08h on good memories at %0d MHz", diagnosis, megahertz));
    if (test_cycles != TEST_CYCLES) fail($sformatf("test ran %0d cycles", test_cycles));
    if (first_status !== 32'h0000_0001) fail($sformatf("STATUS %08h at the first poll", first_status));
  endtask

  // ---------------------------------------------------------------------------
  // Faulty memories
  // ---------------------------------------------------------------------------

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  int detected     = 0;
  int undetectable = 0;
  int misses       = 0;

  // Expected: FAIL_MACRO bit m alone and DIAG naming m with the first
  // failing read of the reference run. Where the reference run finds no
  // difference, the fault is undetectable and the test must pass.
  task automatic fault_run(fault_t fault, int shift_macro);
    logic [31:0] status;
    logic [31:0] diagnosis;
    logic [31:0] want_status;
    logic [31:0] want_diagnosis;
    bit          completed;
    diagnosis_t  reference;
    int          macro;
    string       verdict;

    reference = reference_run(fault);
    macro     = (fault.macro + shift_macro) % 10;
    if (reference.failed) begin
      want_status    = 32'h0000_000A | (32'h1 << (16 + macro));
      want_diagnosis = {1'b1, 3'd0, 4'(reference.element), 4'd0, 4'(macro), 2'd0,
                        6'(reference.bit_index), 8'(reference.address)};
    end else begin
      want_status    = 32'h0000_0002;
      want_diagnosis = 32'h0;
    end

    core_reset();
    load_read_registers();
    for (int address = 0; address < 256; address++) put_memory(fault.macro, address, '0);
    put_dout(fault.macro, '0);
    if (fault.kind == CELL_SA1) put_memory(fault.macro, fault.address, 48'h1 << fault.bit_index);

    address_zero = '0;
    address_one  = '0;
    din_zero     = '0;
    din_one      = '0;
    dout_zero    = '0;
    dout_one     = '0;
    enable_zero  = '0;
    enable_one   = '0;
    case (fault.kind)
      ADDRESS_PIN: if (fault.value) address_one[fault.bit_index] = 1'b1; else address_zero[fault.bit_index] = 1'b1;
      DIN_PIN:     if (fault.value) din_one[fault.bit_index] = 1'b1; else din_zero[fault.bit_index] = 1'b1;
      DOUT_PIN:    if (fault.value) dout_one[fault.bit_index] = 1'b1; else dout_zero[fault.bit_index] = 1'b1;
      MEN_PIN:     if (fault.value) enable_one[0] = 1'b1; else enable_zero[0] = 1'b1;
      WEN_PIN:     if (fault.value) enable_one[1] = 1'b1; else enable_zero[1] = 1'b1;
      REN_PIN:     if (fault.value) enable_one[2] = 1'b1; else enable_zero[2] = 1'b1;
      default: ;
    endcase
    active_fault = fault;
    if (is_pin(fault.kind)) force_pins(fault.macro);
    else engine_on = 1'b1;

    run_test(status, diagnosis, completed);

    engine_on = 1'b0;
    pending   = null;
    if (is_pin(fault.kind)) release_pins(fault.macro);

    if (!reference.failed) verdict = "undetectable";
    else verdict = "detected";
    if (!completed || status !== want_status || diagnosis !== want_diagnosis) begin
      verdict = "MISS";
      misses++;
      fail($sformatf("%s in %s: STATUS %08h DIAG %08h, expected %08h %08h", describe(fault),
                     macro_names[fault.macro], status, diagnosis, want_status, want_diagnosis));
    end else if (reference.failed == known_undetectable(fault)) begin
      verdict = reference.failed ? "MISS (detected, listed undetectable)" : "MISS (undetectable)";
      misses++;
      fail($sformatf("%s in %s: %s by the algorithm", describe(fault), macro_names[fault.macro],
                     reference.failed ? "detectable" : "not detectable"));
    end else if (reference.failed) begin
      detected++;
    end else begin
      undetectable++;
    end
    $display("CASE %s %s STATUS %08h DIAG %08h  %s", pad(macro_names[fault.macro], 8), pad(describe(fault), 56),
             status, diagnosis, verdict);
  endtask

  // ---------------------------------------------------------------------------
  // Start, reject, ignore and reset
  // ---------------------------------------------------------------------------

  task automatic expect_status(string what, logic [31:0] want);
    logic [31:0] status;
    axi_read(ADDR_MBIST_STATUS, status);
    $display("CONTROL %s: STATUS %08h", what, status);
    if (status !== want) fail($sformatf("%s: STATUS %08h, expected %08h", what, status, want));
  endtask

  task automatic start_and_wait(int cycles);
    axi_write(ADDR_MBIST_CTRL, 32'h1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic control_runs(fault_t fault);
    logic [31:0] status;
    logic [31:0] diagnosis;
    bit          completed;

    // An accepted start clears the fail bits and diagnosis of a failed run
    fault_run(fault, 0);
    run_test(status, diagnosis, completed);
    $display("CONTROL start after a failed run: STATUS %08h DIAG %08h", status, diagnosis);
    if (status !== 32'h0000_0002 || diagnosis !== 32'h0) fail("results of the failed run not cleared");

    // A start in test mode or while the block is not quiet is rejected and
    // leaves the earlier results
    @(negedge clk);
    test_mode = 1'b1;
    start_and_wait(20);
    @(negedge clk);
    test_mode = 1'b0;
    expect_status("start in test mode", 32'h0000_0006);
    core_reset();
    expect_status("after a core reset", 32'h0000_0000);
    force dut.mbist_quiet = 1'b0;
    start_and_wait(20);
    release dut.mbist_quiet;
    expect_status("start while not quiet", 32'h0000_0004);

    // An accepted start clears REJECTED, and a start while busy is ignored
    fork
      run_test(status, diagnosis, completed);
      begin
        repeat (2000) @(posedge clk);
        start_and_wait(20);
      end
    join
    $display("CONTROL start while busy: first STATUS %08h, STATUS %08h, %0d cycles busy", first_status,
             status, test_cycles);
    if (first_status !== 32'h0000_0001 || status !== 32'h0000_0002 || test_cycles != TEST_CYCLES) begin
      fail("start while busy not ignored, or REJECTED not cleared at the start");
    end

    // A core reset stops the test and clears every result
    start_and_wait(5000);
    expect_status("test running", 32'h0000_0001);
    core_reset();
    repeat (20) @(posedge clk);
    expect_status("core reset during the test", 32'h0000_0000);
    axi_read(ADDR_MBIST_DIAG, diagnosis);
    if (diagnosis !== 32'h0 || dut.test_on !== 1'b0) fail("core reset left the test on");
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  logic [31:0] value;

  initial begin
    int    seed;
    int    first;
    int    last;
    int    shift_macro;
    int    sample;
    int    coupling_macros;
    int    kinds;

    if (!$value$plusargs("seed=%d", seed)) seed = 2301;
    stop_on_error = $test$plusargs("stop_on_error");
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("last=%d", last)) last = 1 << 30;
    if (!$value$plusargs("shift_macro=%d", shift_macro)) shift_macro = 0;
    if (!$value$plusargs("sample=%d", sample)) sample = 0;
    if (!$value$plusargs("coupling_macros=%d", coupling_macros)) coupling_macros = 0;

    #(300000);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    rpt_rst_n     = 1'b1;
    axi_read(ADDR_ID, value);
    if (value !== 32'h4B54_5003) fail($sformatf("ID %08h", value));

    if (!$test$plusargs("no_good")) begin
      good_run(160);
      good_run(140);
    end

    // A sample takes a few kinds in each macro, turning through the kinds so
    // that every kind is run at least once, and every coupling fault of the
    // first macros
    build_faults(seed);
    kinds = faults.size() / 10;
    if (last > faults.size() - 1) last = faults.size() - 1;
    for (int index = first; index <= last; index++) begin
      if (sample == 0 || ((index % kinds) - (index / kinds) + kinds) % ((kinds + sample - 1) / sample) == 0
          || (faults[index].macro < coupling_macros
              && faults[index].kind inside {COLUMN_INVERSION, COLUMN_IDEMPOTENT, WORD_INVERSION, WORD_IDEMPOTENT})) begin
        fault_run(faults[index], shift_macro);
      end
    end

    if (!$test$plusargs("no_control")) control_runs(faults[0]);

    $display("faults %0d to %0d: %0d detected, %0d undetectable, %0d missed", first, last, detected,
             undetectable, misses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  end

endmodule

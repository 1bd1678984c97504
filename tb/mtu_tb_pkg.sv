// =============================================================================
// mtu_tb_pkg.sv
// Testbench types, L2 image and architectural reference model
// =============================================================================

package mtu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Field layouts
  // ---------------------------------------------------------------------------

  localparam bit [2:0] KIND_ALU    = 3'd1;
  localparam bit [2:0] KIND_LOAD   = 3'd2;
  localparam bit [2:0] KIND_STORE  = 3'd3;
  localparam bit [2:0] KIND_BRANCH = 3'd4;

  typedef struct packed {
    bit [19:0] id;
    bit [47:0] addr;
    bit [1:0]  size;
    bit [5:0]  rs2;
    bit [5:0]  rs1;
    bit [5:0]  rd;
    bit [3:0]  cls;
    bit [2:0]  kind;
    bit        valid;
  } slot_t;

  typedef struct packed {
    bit        enable;
    bit [4:0]  shift;
    bit [40:0] offset;
    bit [47:0] limit;
    bit [47:0] base;
  } region_t;

  typedef struct packed {
    region_t [3:0]   region;
    bit [15:0][31:0] rule;
  } config_t;

  // Ring frame fields
  localparam int FRAME_WRITE = 43;
  localparam int FRAME_NT    = 42;

  localparam bit [9:0] REG_APPLY  = 10'h040;
  localparam bit [9:0] REG_HITS   = 10'h080;
  localparam bit [9:0] REG_MISSES = 10'h081;
  localparam bit [9:0] REG_EVICTS = 10'h082;
  localparam bit [9:0] REG_VIOLS  = 10'h083;
  localparam bit [9:0] REG_BUSES  = 10'h084;
  localparam bit [9:0] REG_FLAGS  = 10'h085;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so a run repeats exactly whatever the simulator does with $urandom
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic void rng_seed(longint unsigned seed);
    rng_state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (rng_state == 0) rng_state = 1;
    port_state = mix64(seed) | 64'h1;
  endfunction

  function automatic longint unsigned rng64();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int unsigned urand(int unsigned range);
    if (range == 0) return 0;
    return int'(rng64() % longint'(range));
  endfunction

  function automatic bit chance(int unsigned percent);
    return urand(100) < percent;
  endfunction

  // Port handshakes draw from their own stream, so stimulus does not depend on timing
  longint unsigned port_state = 64'h0BAD_5EED_1234_5679;

  function automatic bit port_chance(int unsigned percent);
    port_state ^= port_state << 13;
    port_state ^= port_state >> 7;
    port_state ^= port_state << 17;
    return int'(port_state % 100) < int'(percent);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // ---------------------------------------------------------------------------
  // L2 image
  // ---------------------------------------------------------------------------

  // Lines never written hold a fixed hash of their address
  bit [127:0] l2_mem[longint];
  bit [35:0]  l2_evict_errors[$];

  function automatic bit [127:0] l2_hash_line(bit [35:0] line);
    bit [127:0] value;
    value[63:0]   = mix64({28'd0, line});
    value[127:64] = mix64({28'd0, line} ^ 64'h5555_AAAA_0F0F_F0F0);
    return value;
  endfunction

  function automatic bit [127:0] l2_line(bit [35:0] line);
    if (l2_mem.exists(longint'(line))) return l2_mem[longint'(line)];
    return l2_hash_line(line);
  endfunction

  // Error patterns on the metadata line address
  function automatic bit read_error_line(bit [35:0] line);
    return line[35:32] == 4'hA;
  endfunction

  function automatic bit write_error_line(bit [35:0] line);
    return line[35:32] == 4'hB;
  endfunction

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  function automatic bit [31:0] reg_mask(bit [9:0] address);
    if (address < 10'h010) return 32'h007F_FFFF;
    if (address < 10'h030) begin
      case (address[2:0])
        3'd0, 3'd2, 3'd4: return 32'hFFFF_FFFF;
        3'd1, 3'd3:       return 32'h0000_01FF;
        3'd5:             return 32'h0000_000F;
        3'd6:             return 32'h0000_01F1;
        default:          return 32'h0000_0000;
      endcase
    end
    return 32'h0;
  endfunction

  function automatic bit is_shadow(bit [9:0] address);
    return reg_mask(address) != 0;
  endfunction

  function automatic config_t config_from_shadow(bit [31:0] shadow[64]);
    config_t cfg;
    int r;
    for (int c = 0; c < 16; c++) cfg.rule[c] = shadow[c] & 32'h007F_FFFF;
    for (r = 0; r < 4; r++) begin
      cfg.region[r].base   = {shadow[16 + 8*r + 1][8:0], shadow[16 + 8*r + 0], 7'd0};
      cfg.region[r].limit  = {shadow[16 + 8*r + 3][8:0], shadow[16 + 8*r + 2], 7'd0};
      cfg.region[r].offset = {shadow[16 + 8*r + 5][3:0], shadow[16 + 8*r + 4], 5'd0};
      cfg.region[r].shift  = shadow[16 + 8*r + 6][8:4];
      cfg.region[r].enable = shadow[16 + 8*r + 6][0];
    end
    return cfg;
  endfunction

  function automatic bit [31:0] rule_word(bit [3:0] rs1_mask, bit [3:0] rs2_mask, bit [3:0] mem_mask,
                                          bit [1:0] op, bit [3:0] set_mask, bit [3:0] clear_mask,
                                          bit report);
    return {9'd0, report, clear_mask, set_mask, op, mem_mask, rs2_mask, rs1_mask};
  endfunction

  // ---------------------------------------------------------------------------
  // Translation
  // ---------------------------------------------------------------------------

  function automatic bit translate(config_t cfg, bit [47:0] addr, bit [1:0] size,
                                   output bit [40:0] nibble, output bit pair);
    bit [47:0] diff;
    int        shift;
    nibble = '0;
    pair   = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (cfg.region[r].enable && addr >= cfg.region[r].base && addr < cfg.region[r].limit) begin
        shift  = cfg.region[r].shift < 2 ? 2 : int'(cfg.region[r].shift);
        diff   = addr - cfg.region[r].base;
        nibble = cfg.region[r].offset + 41'(diff >> shift);
        pair   = size == 2'd3 && shift == 2;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Outcome of one bundle
  // ---------------------------------------------------------------------------

  class mtu_tb_outcome;
    bit [63:0] records[$];
    bit [5:0]  reg_index[$];
    bit [3:0]  reg_value[$];
    longint    nibble_index[$];
    bit [3:0]  nibble_value[$];
    bit [63:0] bus_expected[$];
    bit [63:0] bus_optional[$];
    bit [7:0]  banks;
    bit [7:0]  store_banks;
    bit        bank_conflict;

    function bit same_as(mtu_tb_outcome other);
      if (records.size() != other.records.size()) return 1'b0;
      foreach (records[i]) if (records[i] != other.records[i]) return 1'b0;
      if (reg_index.size() != other.reg_index.size()) return 1'b0;
      foreach (reg_index[i]) if (reg_index[i] != other.reg_index[i] || reg_value[i] != other.reg_value[i]) return 1'b0;
      if (nibble_index.size() != other.nibble_index.size()) return 1'b0;
      foreach (nibble_index[i]) if (nibble_index[i] != other.nibble_index[i] || nibble_value[i] != other.nibble_value[i]) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Architectural reference model
  // ---------------------------------------------------------------------------

  class mtu_tb_model;
    bit [3:0] regs[64];
    bit [3:0] mem[longint];
    config_t  live;

    function new();
      clear();
      live = '0;
    endfunction

    // Queued stores and dirty lines are lost at rst_n, so memory falls back to the L2 image
    function void clear();
      foreach (regs[i]) regs[i] = 4'h0;
      mem.delete();
    endfunction

    function void forget_line(bit [35:0] line);
      for (int n = 0; n < 32; n++) mem.delete((longint'(line) << 5) | longint'(n));
    endfunction

    function bit [3:0] memory_nibble(bit [40:0] nibble, bit [3:0] overlay[longint]);
      bit [127:0] data;
      bit [35:0]  line;
      if (overlay.exists(longint'(nibble))) return overlay[longint'(nibble)];
      if (mem.exists(longint'(nibble))) return mem[longint'(nibble)];
      line = nibble[40:5];
      if (read_error_line(line)) return 4'h0;
      data = l2_line(line);
      return data[4*nibble[4:0] +: 4];
    endfunction

    function mtu_tb_outcome evaluate(config_t cfg, bit [383:0] bundle);
      mtu_tb_outcome out;
      bit [3:0]  local_regs[64];
      bit [3:0]  overlay[longint];
      bit [47:0] blocks[$];
      bit [35:0] lines[$];
      slot_t     s;
      bit [31:0] rule;
      bit [3:0]  rs1_tag, rs2_tag, mem_tag, primary, secondary, value, result, result_field;
      bit        has_memory, in_region, pair, bus_error, fail_rs1, fail_rs2, fail_mem, writes;
      bit [40:0] nibble;
      bit [35:0] line;
      bit [63:0] record;
      bit        known;

      out = new;
      local_regs = regs;
      out.banks = '0;
      out.store_banks = '0;
      out.bank_conflict = 1'b0;

      for (int i = 0; i < 4; i++) begin
        s = slot_t'(bundle[96*i +: 96]);
        if (!s.valid) continue;
        rule    = cfg.rule[s.cls];
        rs1_tag = local_regs[s.rs1];
        rs2_tag = local_regs[s.rs2];

        // Memory tag
        has_memory = s.kind == KIND_LOAD || s.kind == KIND_STORE;
        mem_tag    = 4'h0;
        in_region  = 1'b0;
        bus_error  = 1'b0;
        pair       = 1'b0;
        nibble     = '0;
        line       = '0;
        if (has_memory) begin
          in_region = translate(cfg, s.addr, s.size, nibble, pair);
          known = 1'b0;
          foreach (blocks[b]) if (blocks[b] == {s.addr[47:7], 7'd0}) known = 1'b1;
          if (!known) blocks.push_back({s.addr[47:7], 7'd0});
          if (in_region) begin
            line      = nibble[40:5];
            bus_error = read_error_line(line);
            mem_tag   = memory_nibble(nibble, overlay);
            if (pair) mem_tag |= memory_nibble(nibble + 41'd1, overlay);
            if (!known) begin
              if (out.banks[line[2:0]]) out.bank_conflict = 1'b1;
              foreach (lines[l]) if (lines[l] == line) out.bank_conflict = 1'b1;
              out.banks[line[2:0]] = 1'b1;
              lines.push_back(line);
            end
            if (s.kind == KIND_STORE) out.store_banks[line[2:0]] = 1'b1;
          end
        end

        // Checks
        fail_rs1 = 1'b0;
        fail_rs2 = 1'b0;
        fail_mem = 1'b0;
        if (s.kind inside {KIND_ALU, KIND_LOAD, KIND_STORE, KIND_BRANCH})
          fail_rs1 = (rs1_tag & rule[3:0]) != 0;
        if (s.kind inside {KIND_ALU, KIND_STORE, KIND_BRANCH})
          fail_rs2 = (rs2_tag & rule[7:4]) != 0;
        if (has_memory)
          fail_mem = (mem_tag & rule[11:8]) != 0;

        // Result
        case (s.kind)
          KIND_ALU:   begin primary = rs1_tag; secondary = rs2_tag; end
          KIND_LOAD:  begin primary = mem_tag; secondary = rs1_tag; end
          KIND_STORE: begin primary = rs2_tag; secondary = rs1_tag; end
          default:    begin primary = 4'h0;    secondary = 4'h0;    end
        endcase
        case (rule[13:12])
          2'd1:    value = primary | secondary;
          2'd2:    value = primary;
          default: value = 4'h0;
        endcase
        result = (value | rule[17:14]) & ~rule[21:18];
        writes = rule[13:12] != 2'd0 && s.kind inside {KIND_ALU, KIND_LOAD, KIND_STORE};
        // A store outside every region has no nibble to write, so it reports no result
        if (s.kind == KIND_STORE && !in_region) writes = 1'b0;
        result_field = writes ? result : 4'h0;

        if (writes) begin
          if (s.kind == KIND_STORE) begin
            overlay[longint'(nibble)] = result;
            if (pair) overlay[longint'(nibble + 41'd1)] = result;
          end else begin
            local_regs[s.rd] = result;
            out.reg_index.push_back(s.rd);
            out.reg_value.push_back(result);
          end
        end

        // Failed drains of stores to lines whose fill always errors
        if (s.kind == KIND_STORE && in_region && bus_error) begin
          if (writes) out.bus_expected.push_back({1'b1, 1'b1, 6'd0, s.id, line});
          else out.bus_optional.push_back({1'b1, 1'b1, 6'd0, s.id, line});
        end

        // Record
        if (fail_rs1 || fail_rs2 || fail_mem || bus_error || rule[22]) begin
          record = '0;
          record[19:0]  = s.id;
          record[22:20] = s.kind;
          record[26:23] = s.cls;
          record[27]    = fail_rs1;
          record[28]    = fail_rs2;
          record[29]    = fail_mem;
          record[30]    = bus_error;
          record[31]    = rule[22];
          record[35:32] = rs1_tag;
          record[39:36] = rs2_tag;
          record[43:40] = mem_tag;
          record[47:44] = result_field;
          record[49:48] = 2'(i);
          record[62:50] = s.addr[14:2];
          out.records.push_back(record);
        end
      end

      foreach (overlay[key]) begin
        out.nibble_index.push_back(key);
        out.nibble_value.push_back(overlay[key]);
      end
      return out;
    endfunction

    function void commit(mtu_tb_outcome out);
      foreach (out.reg_index[i]) regs[out.reg_index[i]] = out.reg_value[i];
      foreach (out.nibble_index[i]) mem[out.nibble_index[i]] = out.nibble_value[i];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Printing
  // ---------------------------------------------------------------------------

  function automatic string record_text(bit [63:0] record);
    if (record[63])
      return $sformatf("%016h (bus: line %09h id %05h source %0d)", record, record[35:0], record[55:36], record[62]);
    return $sformatf("%016h (id %05h kind %0d class %0d fail %b%b%b bus %b report %b rs1 %h rs2 %h mem %h result %h slot %0d addr %04h)",
                     record, record[19:0], record[22:20], record[26:23], record[29], record[28], record[27],
                     record[30], record[31], record[35:32], record[39:36], record[43:40], record[47:44],
                     record[49:48], record[62:50]);
  endfunction

endpackage

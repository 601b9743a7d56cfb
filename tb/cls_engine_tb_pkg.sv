package cls_engine_tb_pkg;

  localparam int MAX_BATCH_LINES = 4096;
  localparam int MAX_KEYS = 8192;
  localparam int MAX_BATCHES = 64;

  // WALK RESULT
  typedef struct packed {
    logic       known;                  // 0: the walk read a row that was never written
    logic       hit;
    logic [9:0] action;
    logic [4:0] reads;                  // node reads
  } walk_t;

  // TABLE IMAGE
  // The bench's copy of the engine's banks and of the top's action table, kept from the writes it sends.
  logic [63:0]  node_word [4][256];
  bit           node_known [4][256];
  logic [127:0] rule_word [4][256];
  bit           rule_known [4][256];
  logic [63:0]  action_word [1024];
  bit           action_known [1024];

  function automatic void image_forget();
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        node_word[b][r] = '0;
        node_known[b][r] = 0;
        rule_word[b][r] = '0;
        rule_known[b][r] = 0;
      end
    end
    for (int a = 0; a < 1024; a++) begin
      action_word[a] = '0;
      action_known[a] = 0;
    end
  endfunction

  // WALK
  function automatic logic [3:0] nibble(logic [63:0] address, int n);
    return address[63 - 4 * n -: 4];
  endfunction

  function automatic int count_ones(logic [15:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) total += int'(bits[i]);
    return total;
  endfunction

  // Decodes the node of level n. Returns the next level, 17 for a miss, or -1 for an illegal path node.
  function automatic int next_pointer(logic [63:0] word, int n, logic [63:0] address, output logic [7:0] row);
    int jump;
    int v;
    int runs;
    int length;
    jump = n < 8 ? 8 : 16;
    row = '0;
    v = int'(nibble(address, n));
    case (word[63:62])
      2'b01: begin
        if (word[46 + v] && n != 7 && n != 15) begin
          row = word[29:22] + 8'(count_ones(word[61:46] & ((16'h1 << v) - 16'h1)));
          return n + 1;
        end
        runs = count_ones(word[45:30] & ((16'h2 << v) - 16'h1));
        if (runs == 0) return 17;
        row = word[21:14] + 8'(runs - 1);
        return jump;
      end
      2'b10: begin
        length = int'(word[61:60]) + 1;
        if (n + length > jump) return -1;
        for (int i = 0; i < length; i++) begin
          if (nibble(address, n + i) != word[59 - 4 * i -: 4]) begin
            if (!word[35]) return 17;
            row = word[34:27];
            return jump;
          end
        end
        row = word[43:36];
        return n + length;
      end
      default: return 17;
    endcase
  endfunction

  function automatic bit rule_matches(logic [127:0] rule, logic [103:0] key);
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  proto;
    src_port = key[39:24];
    dst_port = key[23:8];
    proto = key[7:0];
    return rule[127] && rule[126:111] <= src_port && src_port <= rule[110:95]
           && rule[94:79] <= dst_port && dst_port <= rule[78:63]
           && (proto & rule[54:47]) == (rule[62:55] & rule[54:47]);
  endfunction

  function automatic walk_t walk(bit root_valid, logic [63:0] root, logic [103:0] key);
    walk_t result;
    logic [63:0] address;
    logic [63:0] word;
    logic [7:0] row;
    int level;
    int next;
    int winner;

    result = '{known: 1'b1, hit: 1'b0, action: '0, reads: '0};
    if (!root_valid) return result;
    address = key[103:40];
    word = root;
    level = 0;
    forever begin
      next = next_pointer(word, level, address, row);
      if (next == 17) return result;
      if (next < 0 || next <= level) begin
        result.known = 1'b0;
        return result;
      end
      if (next == 16) break;
      if (!node_known[next % 4][row]) begin
        result.known = 1'b0;
        return result;
      end
      word = node_word[next % 4][row];
      level = next;
      result.reads++;
    end

    winner = -1;
    for (int k = 0; k < 4; k++) begin
      if (!rule_known[k][row]) begin
        result.known = 1'b0;
        return result;
      end
      if (rule_matches(rule_word[k][row], key)
          && (winner < 0 || rule_word[k][row][46:35] < rule_word[winner][row][46:35])) begin
        winner = k;
      end
    end
    if (winner >= 0) begin
      result.hit = 1'b1;
      result.action = rule_word[winner][row][34:25];
    end
    return result;
  endfunction

  // CASE DATA
  logic [63:0]  batch_lines [MAX_BATCH_LINES];
  logic [127:0] key_lines [MAX_KEYS];
  logic [135:0] expect_lines [MAX_KEYS];
  string        case_name = "";
  int           batch_count = 0;
  int           batch_start [MAX_BATCHES];
  int           batch_words [MAX_BATCHES];
  bit           batch_has_keys [MAX_BATCHES];
  int           key_count = 0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Returns an empty string, or what is wrong with the case.
  function automatic string load_case(string name);
    string folder;
    int line;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    batch_count = 0;
    key_count = 0;
    for (int i = 0; i < MAX_BATCH_LINES; i++) batch_lines[i] = '1;
    for (int i = 0; i < MAX_KEYS; i++) begin
      key_lines[i] = '1;
      expect_lines[i] = '1;
    end
    for (int b = 0; b < MAX_BATCHES; b++) batch_has_keys[b] = 0;
    if (!file_exists({folder, "batches.hex"}) || !file_exists({folder, "keys.hex"})
        || !file_exists({folder, "expect.hex"})) begin
      return {"missing file in ", folder};
    end
    $readmemh({folder, "batches.hex"}, batch_lines);
    $readmemh({folder, "keys.hex"}, key_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);

    line = 0;
    while (line < MAX_BATCH_LINES && batch_lines[line] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      if (batch_count == MAX_BATCHES || line + 2 + int'(batch_lines[line]) > MAX_BATCH_LINES) begin
        return $sformatf("batches.hex malformed at line %0d", line);
      end
      batch_words[batch_count] = int'(batch_lines[line]);
      batch_start[batch_count] = line + 2;
      line += 2 + batch_words[batch_count];
      batch_count++;
    end
    if (line >= MAX_BATCH_LINES) return "batches.hex has no end line";

    while (key_count < MAX_KEYS && key_lines[key_count] != '1) key_count++;
    for (int k = 0; k < key_count; k++) begin
      if (expect_lines[k] == '1 || int'(key_lines[k][111:104]) >= batch_count) begin
        return $sformatf("key line %0d does not fit the case", k);
      end
      batch_has_keys[key_batch(k)] = 1;
    end
    if (key_count == 0 || batch_count == 0) return "no keys or no batches";
    return "";
  endfunction

  function automatic logic [63:0] batch_root(int b);
    return batch_lines[batch_start[b] - 1];
  endfunction

  function automatic logic [63:0] batch_word(int b, int w);
    return batch_lines[batch_start[b] + w];
  endfunction

  function automatic int key_batch(int k);
    return int'(key_lines[k][111:104]);
  endfunction

  function automatic logic [103:0] key_value(int k);
    return key_lines[k][103:0];
  endfunction

  // The tree in force before the load that batch b belongs to, -1 for none.
  function automatic int tree_before(int b);
    for (int j = b - 1; j >= 0; j--) if (batch_has_keys[j]) return j;
    return -1;
  endfunction

  function automatic int next_load_end(int b);
    for (int j = b + 1; j < batch_count; j++) if (batch_has_keys[j]) return j;
    return -1;
  endfunction

endpackage

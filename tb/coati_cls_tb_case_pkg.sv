package coati_cls_tb_case_pkg;

  localparam int MAX_BATCH_LINES = 4096;
  localparam int MAX_KEYS = 8192;
  localparam int MAX_BATCHES = 64;

  // CASE DATA
  logic [63:0]  batch_lines [MAX_BATCH_LINES];
  logic [127:0] key_lines [MAX_KEYS];
  logic [135:0] expect_lines [MAX_KEYS];
  string        case_name = "";
  int           batch_count = 0;
  int           batch_start [MAX_BATCHES];   // line of the first staged word
  int           batch_words [MAX_BATCHES];
  bit           batch_has_keys [MAX_BATCHES];  // keys are sent only after the last batch of a load
  int           key_count = 0;
  int           load_errors = 0;

  // LIVE TREE
  // live_tree is the batch whose commit completed last, -1 while the roots are invalid.
  // pending_tree is the batch of a commit from its COMMIT write until the bench sees it complete.
  int live_tree = -1;
  int pending_tree = -100;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic void load_case(string name);
    string folder;
    int line;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    batch_count = 0;
    key_count = 0;

    foreach (batch_lines[i]) batch_lines[i] = '1;
    foreach (key_lines[i]) key_lines[i] = '1;
    foreach (expect_lines[i]) expect_lines[i] = '1;

    if (!file_exists({folder, "batches.hex"}) || !file_exists({folder, "keys.hex"}) ||
        !file_exists({folder, "expect.hex"})) begin
      $display("BENCH FAIL case %s: missing file in %s", name, folder);
      load_errors++;
      return;
    end
    $readmemh({folder, "batches.hex"}, batch_lines);
    $readmemh({folder, "keys.hex"}, key_lines);
    $readmemh({folder, "expect.hex"}, expect_lines);

    // Batches
    line = 0;
    while (line < MAX_BATCH_LINES && batch_lines[line] != 64'hFFFF_FFFF_FFFF_FFFF) begin
      if (batch_count == MAX_BATCHES || line + 2 + int'(batch_lines[line]) > MAX_BATCH_LINES) begin
        $display("BENCH FAIL case %s: batches.hex malformed at line %0d", name, line);
        load_errors++;
        return;
      end
      batch_words[batch_count] = int'(batch_lines[line]);
      batch_start[batch_count] = line + 2;
      line = line + 2 + batch_words[batch_count];
      batch_count++;
    end
    if (line >= MAX_BATCH_LINES) begin
      $display("BENCH FAIL case %s: batches.hex has no end line", name);
      load_errors++;
    end

    // Keys and expected results
    for (int b = 0; b < MAX_BATCHES; b++) batch_has_keys[b] = 0;
    while (key_count < MAX_KEYS && key_lines[key_count] != '1) key_count++;
    for (int k = 0; k < key_count; k++) begin
      if (expect_lines[k] == '1 || key_lines[k][127:120] > 3 ||
          int'(key_lines[k][111:104]) >= batch_count) begin
        $display("BENCH FAIL case %s: key line %0d does not fit the case", name, k);
        load_errors++;
        return;
      end
      batch_has_keys[key_batch(k)] = 1;
    end
    if (key_count == 0 || batch_count == 0) begin
      $display("BENCH FAIL case %s: no keys or no batches", name);
      load_errors++;
    end
    $display("case %s: %0d batches, %0d keys", name, batch_count, key_count);
  endfunction

  // FIELDS
  function automatic logic [63:0] batch_root(int b);
    return batch_lines[batch_start[b] - 1];
  endfunction

  function automatic logic [63:0] batch_word(int b, int w);
    return batch_lines[batch_start[b] + w];
  endfunction

  function automatic int key_pipe(int k);
    return int'(key_lines[k][127:120]);
  endfunction

  function automatic logic [7:0] key_file_tag(int k);
    return key_lines[k][119:112];
  endfunction

  function automatic int key_batch(int k);
    return int'(key_lines[k][111:104]);
  endfunction

  function automatic logic [103:0] key_value(int k);
    return key_lines[k][103:0];
  endfunction

  // TREES
  // A tree is named by the last batch of its load. Earlier batches of a load keep the live root,
  // so committing one leaves the tree before the load in place (-1: no tree, every key misses).
  function automatic int tree_before(int b);
    for (int j = b - 1; j >= 0; j--) if (batch_has_keys[j]) return j;
    return -1;
  endfunction

  function automatic int tree_after(int b);
    return batch_has_keys[b] ? b : tree_before(b);
  endfunction

  function automatic int next_load_end(int b);
    for (int j = b + 1; j < batch_count; j++) if (batch_has_keys[j]) return j;
    return -1;
  endfunction

  // Result of key k under tree t: {known, hit, action}
  function automatic logic [65:0] expected(int k, int t);
    int b;
    b = key_batch(k);
    if (t < 0) return {1'b1, 1'b0, 64'h0};  // roots invalid or no tree
    if (t == b) return {1'b1, expect_lines[k][128], expect_lines[k][63:0]};
    if (t == tree_before(b)) return {1'b1, expect_lines[k][129], expect_lines[k][127:64]};
    return {1'b0, 1'b0, 64'h0};
  endfunction

endpackage

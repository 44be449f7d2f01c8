`timescale 1ns/1ps

package iquitos_tb_pkg;

  localparam int STREAMS = 16;
  localparam int EXPECT_DEPTH = 1048576;
  localparam logic [79:0] EXPECT_END = '1;

  // expected video words of the case, shared by the sixteen monitors
  logic [79:0] expected_words [EXPECT_DEPTH];
  int stream_first [STREAMS];
  int stream_end [STREAMS];

  function automatic string case_name();
    string name;
    if (!$value$plusargs("case=%s", name))
      if (!$value$plusargs("test=%s", name))
        name = "workload";
    return name;
  endfunction

  function automatic string case_file(string file);
    string folder;
    if (!$value$plusargs("case_dir=%s", folder))
      folder = "tests/cases";
    return {folder, "/", case_name(), "/", file};
  endfunction

  function automatic bit case_file_exists(string file);
    int descriptor;
    descriptor = $fopen(case_file(file), "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  function automatic int expected_cycle(logic [79:0] word);
    return int'(word[50:16]);
  endfunction

  // a record word that may arrive too late for its cycle can also be sent as fill
  function automatic bit expected_data(logic [79:0] word, logic [15:0] data);
    return data === word[15:0] || (word[51] && data === word[79:64]);
  endfunction

  // returns the number of format faults found in expect.hex
  function automatic int load_expected();
    int faults;
    int index;
    int stream;
    int last_stream;
    int last_cycle;

    faults = 0;
    for (index = 0; index < EXPECT_DEPTH; index++)
      expected_words[index] = EXPECT_END;
    for (stream = 0; stream < STREAMS; stream++) begin
      stream_first[stream] = 0;
      stream_end[stream] = 0;
    end
    if (!case_file_exists("expect.hex")) begin
      $error("case file %s is missing", case_file("expect.hex"));
      return 1;
    end
    $readmemh(case_file("expect.hex"), expected_words);

    last_stream = -1;
    last_cycle = -1;
    for (index = 0; index < EXPECT_DEPTH && expected_words[index] != EXPECT_END; index++) begin
      stream = int'(expected_words[index][63:56]);
      if (stream >= STREAMS || stream < last_stream) begin
        $error("expect.hex line %0d: stream %0d out of order", index + 1, stream);
        return faults + 1;
      end
      if (stream != last_stream) begin
        stream_first[stream] = index;
        last_cycle = -1;
      end
      if (expected_cycle(expected_words[index]) <= last_cycle) begin
        $error("expect.hex line %0d: cycle %0d not after %0d", index + 1,
               expected_cycle(expected_words[index]), last_cycle);
        faults++;
      end
      stream_end[stream] = index + 1;
      last_stream = stream;
      last_cycle = expected_cycle(expected_words[index]);
    end
    if (index == EXPECT_DEPTH) begin
      $error("expect.hex has no end line");
      faults++;
    end
    return faults;
  endfunction

endpackage

// Fiber stream driver: queued words, else idle words with a comma every comma_period words

module evr_stream_driver
  import evr_model_pkg::*;
(
  input  logic        clk_rx,
  output logic [15:0] rx_data,
  output logic [1:0]  rx_k
);

  rx_word_t pending[$];
  int       pending_tag[$];
  int       comma_period;
  int       since_comma;
  longint   word_count;
  bit       random_bus;

  // A tagged word records its index and the clk_rx edge that samples it
  longint   tag_index[int];
  realtime  tag_time[int];
  int       sampled_tag;

  initial begin
    comma_period = 16;
    since_comma  = 0;
    word_count   = 0;
    random_bus   = 1;
    sampled_tag  = 0;
    rx_data      = 16'h00BC;
    rx_k         = 2'b01;
  end

  always @(negedge clk_rx) begin
    rx_word_t word;
    int       tag;
    tag = 0;
    if (pending.size() != 0) begin
      word = pending.pop_front();
      tag  = pending_tag.pop_front();
    end else if (comma_period > 0 && since_comma >= comma_period - 1) begin
      word = evr_stream::comma();
    end else begin
      word = evr_stream::idle(random_bus ? 8'($urandom) : 8'h00);
    end
    if (word.k[0] && word.data[7:0] == 8'hBC)
      since_comma = 0;
    else
      since_comma++;
    rx_k    = word.k;
    rx_data = word.data;
    word_count++;
    if (tag != 0)
      tag_index[tag] = word_count;
    sampled_tag = tag;
  end

  always @(posedge clk_rx) begin
    if (sampled_tag != 0)
      tag_time[sampled_tag] = $realtime;
    sampled_tag = 0;
  end

  task automatic push(rx_word_t word, int tag = 0);
    pending.push_back(word);
    pending_tag.push_back(tag);
  endtask

  task automatic push_all(rx_word_t words[$]);
    foreach (words[i])
      push(words[i]);
  endtask

  task automatic drain();
    while (pending.size() != 0)
      @(negedge clk_rx);
    @(posedge clk_rx);
  endtask

  task automatic send(rx_word_t words[$]);
    push_all(words);
    drain();
  endtask

  task automatic idle_words(int count);
    repeat (count)
      @(negedge clk_rx);
  endtask

endmodule

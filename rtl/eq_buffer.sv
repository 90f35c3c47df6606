// Block buffer

module eq_buffer
  import eq_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // page allocation
  input  logic        alloc_req,
  input  logic [2:0]  alloc_desc,
  input  logic [3:0]  alloc_index,
  output logic        alloc_ok,
  output logic [5:0]  alloc_page,

  // writes from the input stage
  input  logic        wr_valid,
  input  logic [5:0]  wr_page,
  input  logic [5:0]  wr_offset,
  input  logic [63:0] wr_data,

  // release of a retired descriptor
  input  logic        release_valid,
  input  logic [2:0]  release_desc,

  // filter read port
  input  logic        feed_req,
  input  logic [2:0]  feed_desc,
  input  logic [8:0]  feed_word,
  output logic        feed_grant,
  output logic [63:0] feed_data,
  output logic        feed_data_valid,

  // correlator read port
  input  logic        corr_rd_req,
  input  logic [2:0]  corr_rd_desc,
  input  logic [9:0]  corr_rd_word,
  output logic        corr_rd_grant,
  output logic [63:0] corr_rd_data,
  output logic        corr_rd_data_valid,

  output logic [5:0]  free_pages
);

  localparam int NUM_MACROS = NUM_PAGES / 4;
  localparam int LIST_LENGTH = SEARCH_WORDS / 64;

  // Page lists and owners
  logic [5:0]           page_list [NUM_DESCRIPTORS][LIST_LENGTH];
  logic [2:0]           page_owner [NUM_PAGES];
  logic [NUM_PAGES-1:0] page_free;

  // Lowest free page, kept one cycle ahead
  logic                 lowest_valid;
  logic [5:0]           lowest_page;
  logic [NUM_PAGES-1:0] lowest_onehot;

  assign alloc_ok = lowest_valid;
  assign alloc_page = lowest_page;

  // Translate the read requests a cycle ahead, to keep the page-list mux out of the
  // grant and macro-address paths. A request waits one cycle when its page index or
  // descriptor has changed, or when the page list was just written.
  logic                  list_write;
  logic [2:0]            list_write_desc;
  logic [3:0]            list_write_index;
  logic [5:0]            list_write_page;
  logic [5:0]            feed_page;
  logic [5:0]            corr_page;
  logic [5:0]            feed_tag;
  logic [6:0]            corr_tag;
  logic                  lookup_fresh;
  logic [NUM_MACROS-1:0] feed_select;
  logic [NUM_MACROS-1:0] corr_select;
  logic                  feed_ready;
  logic                  corr_ready;
  logic [5:0]            feed_lookup;
  logic [5:0]            corr_lookup;

  assign feed_lookup = page_list[feed_desc][4'(feed_word[8:6])];
  assign corr_lookup = page_list[corr_rd_desc][corr_rd_word[9:6]];

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_fresh <= 1'b0;
    end else begin
      lookup_fresh <= !list_write;
    end
  end

  always_ff @(posedge clk) begin
    feed_page <= feed_lookup;
    corr_page <= corr_lookup;
    feed_tag <= {feed_desc, feed_word[8:6]};
    corr_tag <= {corr_rd_desc, corr_rd_word[9:6]};
    for (int i = 0; i < NUM_MACROS; i++) begin
      feed_select[i] <= feed_lookup[5:2] == 4'(i);
      corr_select[i] <= corr_lookup[5:2] == 4'(i);
    end
  end

  assign feed_ready = lookup_fresh && (feed_tag == {feed_desc, feed_word[8:6]});
  assign corr_ready = lookup_fresh && (corr_tag == {corr_rd_desc, corr_rd_word[9:6]});

  // Arbitrate per macro: input writes, then filter, then correlator
  logic [3:0]            feed_macro;
  logic [3:0]            corr_macro;
  logic [NUM_MACROS-1:0] write_select;

  assign feed_macro = feed_page[5:2];
  assign corr_macro = corr_page[5:2];

  always_comb begin
    for (int i = 0; i < NUM_MACROS; i++) begin
      write_select[i] = wr_valid && (wr_page[5:2] == 4'(i));
    end
  end

  assign feed_grant = !rst && feed_req && feed_ready && ((write_select & feed_select) == '0);
  assign corr_rd_grant = !rst && corr_rd_req && corr_ready && ((write_select & corr_select) == '0)
                         && !(feed_grant && ((feed_select & corr_select) != '0));

  // Macros
  logic [63:0] macro_data [NUM_MACROS];

  for (genvar i = 0; i < NUM_MACROS; i++) begin : gen_macro
    logic       write_hit;
    logic       feed_hit;
    logic       corr_hit;
    logic [7:0] write_address;
    logic [7:0] feed_address;
    logic [7:0] corr_address;
    logic [7:0] address;

    assign write_hit = write_select[i];
    assign feed_hit = feed_grant && feed_select[i];
    assign corr_hit = corr_rd_grant && corr_select[i];

    assign write_address = {wr_page[1:0], wr_offset};
    assign feed_address = {feed_page[1:0], feed_word[5:0]};
    assign corr_address = {corr_page[1:0], corr_rd_word[5:0]};
    assign address = write_hit ? write_address : (feed_hit ? feed_address : corr_address);

    eq_sram_256x64 u_sram (
      .clk         (clk),
      .chip_enable (write_hit || feed_hit || corr_hit),
      .write_enable(write_hit),
      .address     (address),
      .write_data  (wr_data),
      .read_data   (macro_data[i])
    );
  end

  // Register the read data two cycles after the grant
  logic       feed_pending;
  logic [3:0] feed_pending_macro;
  logic       corr_pending;
  logic [3:0] corr_pending_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_pending <= 1'b0;
      corr_pending <= 1'b0;
      feed_data_valid <= 1'b0;
      corr_rd_data_valid <= 1'b0;
    end else begin
      feed_pending <= feed_grant;
      corr_pending <= corr_rd_grant;
      feed_data_valid <= feed_pending;
      corr_rd_data_valid <= corr_pending;
    end
  end

  always_ff @(posedge clk) begin
    feed_pending_macro <= feed_macro;
    corr_pending_macro <= corr_macro;
    feed_data <= macro_data[feed_pending_macro];
    corr_rd_data <= macro_data[corr_pending_macro];
  end

  // Free a page once the filter is granted its last word. The free takes
  // effect a cycle later to keep the lookup out of the allocator path.
  logic       filter_free;
  logic [5:0] filter_free_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_free <= 1'b0;
    end else begin
      filter_free <= feed_grant && (feed_word[5:0] == 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    filter_free_page <= feed_page;
  end

  // Collect the pages that become free
  logic                 alloc_fire;
  logic [NUM_PAGES-1:0] release_mask;
  logic [NUM_PAGES-1:0] filter_mask;
  logic [NUM_PAGES-1:0] next_free;

  assign alloc_fire = alloc_req && lowest_valid;

  always_comb begin
    for (int p = 0; p < NUM_PAGES; p++) begin
      release_mask[p] = release_valid && !page_free[p] && (page_owner[p] == release_desc);
      filter_mask[p] = filter_free && (filter_free_page == 6'(p));
    end
  end

  assign next_free = (page_free & ~(alloc_fire ? lowest_onehot : '0)) | release_mask | filter_mask;

  // Find the lowest free page of the next cycle both with and without an allocation,
  // so that the late allocation request only selects between the two results
  logic [NUM_PAGES-1:0] kept_free;
  logic [NUM_PAGES-1:0] taken_free;
  logic [5:0]           kept_lowest;
  logic [5:0]           taken_lowest;
  logic [NUM_PAGES-1:0] kept_onehot;
  logic [NUM_PAGES-1:0] taken_onehot;

  assign kept_free = page_free | release_mask | filter_mask;
  assign taken_free = (page_free & ~lowest_onehot) | release_mask | filter_mask;

  always_comb begin
    kept_lowest = '0;
    kept_onehot = '0;
    taken_lowest = '0;
    taken_onehot = '0;
    for (int p = NUM_PAGES - 1; p >= 0; p--) begin
      if (kept_free[p]) begin
        kept_lowest = 6'(p);
        kept_onehot = '0;
        kept_onehot[p] = 1'b1;
      end
      if (taken_free[p]) begin
        taken_lowest = 6'(p);
        taken_onehot = '0;
        taken_onehot[p] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_free <= '1;
      lowest_valid <= 1'b1;
      lowest_page <= '0;
      lowest_onehot <= NUM_PAGES'(1);
    end else begin
      page_free <= next_free;
      lowest_valid <= alloc_fire ? |taken_free : |kept_free;
      lowest_page <= alloc_fire ? taken_lowest : kept_lowest;
      lowest_onehot <= alloc_fire ? taken_onehot : kept_onehot;
    end
  end

  // Record each allocation. Write the page list a cycle later to keep the late request
  // out of its write decode. The first read of a new page comes several cycles after.
  always_ff @(posedge clk) begin
    if (alloc_fire) begin
      page_owner[lowest_page] <= alloc_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write <= 1'b0;
    end else begin
      list_write <= alloc_fire;
    end
  end

  always_ff @(posedge clk) begin
    list_write_desc <= alloc_desc;
    list_write_index <= alloc_index;
    list_write_page <= lowest_page;
  end

  always_ff @(posedge clk) begin
    if (list_write) begin
      page_list[list_write_desc][list_write_index] <= list_write_page;
    end
  end

  // Count the free pages
  logic [5:0] free_count;

  always_comb begin
    free_count = '0;
    for (int p = 0; p < NUM_PAGES; p++) begin
      free_count = free_count + 6'(page_free[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_pages <= 6'(NUM_PAGES);
    end else begin
      free_pages <= free_count;
    end
  end

  // Check the page requests against the lists
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(alloc_fire && (alloc_index >= 4'(LIST_LENGTH))));
      assert (!(feed_grant && page_free[feed_page]));
      assert (!(corr_rd_grant && page_free[corr_page]));
    end
  end

endmodule

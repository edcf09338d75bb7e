package mcl_lane_model_pkg;

  localparam int SAMPLE_LIMIT = 65504;

  typedef logic [511:0] line_t;

  typedef struct packed {
    logic         error;
    logic [511:0] data;
  } read_result_t;

  typedef struct packed {
    logic [1:0]   header;
    logic [511:0] image;
  } write_result_t;

  function automatic logic [7:0] hash(input logic [15:0] value);
    return value[7:0] ^ {value[12:8], value[15:13]};
  endfunction

  function automatic logic [15:0] symbol(input line_t line, input int index);
    return line[16*index +: 16];
  endfunction

  class code_table;
    bit          installed;
    int unsigned first_code [13];
    int unsigned code_count [13];
    int unsigned rank_base [13];
    int unsigned escape_code;
    int unsigned escape_length;
    bit [15:0]   entry_tag [256];
    int unsigned entry_code [256];
    int unsigned entry_length [256];
    bit [15:0]   dictionary [256];
    int unsigned values;

    function new();
      clear();
    endfunction

    function void clear();
      installed = 0;
      escape_code = 0;
      escape_length = 0;
      values = 0;
      for (int l = 0; l < 13; l++) begin
        first_code[l] = 0;
        code_count[l] = 0;
        rank_base[l] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        entry_tag[i] = 0;
        entry_code[i] = 0;
        entry_length[i] = 0;
        dictionary[i] = 0;
      end
    endfunction

    function void copy_from(code_table other);
      installed = other.installed;
      escape_code = other.escape_code;
      escape_length = other.escape_length;
      values = other.values;
      for (int l = 0; l < 13; l++) begin
        first_code[l] = other.first_code[l];
        code_count[l] = other.code_count[l];
        rank_base[l] = other.rank_base[l];
      end
      for (int i = 0; i < 256; i++) begin
        entry_tag[i] = other.entry_tag[i];
        entry_code[i] = other.entry_code[i];
        entry_length[i] = other.entry_length[i];
        dictionary[i] = other.dictionary[i];
      end
    endfunction

    // code length of a weight, the rule of the second and third passes
    static function int unsigned code_length(longint unsigned weight, longint unsigned total);
      for (int l = 1; l <= 12; l++) begin
        if ((weight << (l + 3)) >= 9 * total) begin
          return l;
        end
      end
      return 12;
    endfunction

    function void build(input int unsigned counts [256], input bit [15:0] sample_values [256],
                        input int unsigned sampled_symbols);
      longint unsigned total;
      longint unsigned escape_weight;
      longint unsigned weight_sum;
      int unsigned     next_code [13];
      int unsigned     shorter;

      // first pass
      total = 0;
      for (int i = 0; i < 256; i++) begin
        total += counts[i];
      end
      escape_weight = (sampled_symbols > total) ? sampled_symbols - total : 1;
      weight_sum = total + escape_weight;

      // second pass
      for (int l = 0; l < 13; l++) begin
        code_count[l] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        if (counts[i] != 0) begin
          code_count[code_length(counts[i], weight_sum)]++;
        end
      end
      escape_length = code_length(escape_weight, weight_sum);
      code_count[escape_length]++;

      // canonical code description
      first_code[1] = 0;
      for (int l = 1; l < 12; l++) begin
        first_code[l+1] = 2 * (first_code[l] + code_count[l]);
      end
      shorter = 0;
      for (int l = 1; l <= 12; l++) begin
        rank_base[l] = (escape_length < l) ? shorter - 1 : shorter;
        shorter += code_count[l];
      end
      escape_code = first_code[escape_length] + code_count[escape_length] - 1;

      // third and fourth passes
      values = 0;
      for (int l = 0; l < 13; l++) begin
        next_code[l] = first_code[l];
      end
      for (int i = 0; i < 256; i++) begin
        if (counts[i] != 0) begin
          int unsigned length;
          int unsigned rank;
          length = code_length(counts[i], weight_sum);
          entry_tag[i] = sample_values[i];
          entry_code[i] = next_code[length];
          entry_length[i] = length;
          next_code[length]++;
          rank = entry_code[i] - first_code[length] + rank_base[length];
          dictionary[rank[7:0]] = sample_values[i];
          values++;
        end else begin
          entry_tag[i] = 0;
          entry_code[i] = 0;
          entry_length[i] = 0;
        end
      end
      installed = 1;
    endfunction

    // bit packing of one line with this generation's entries
    function void encode(input line_t line, output line_t image, output int unsigned half_bits [2]);
      image = '0;
      for (int h = 0; h < 2; h++) begin
        int unsigned position;
        position = 0;
        for (int k = 0; k < 16; k++) begin
          logic [15:0] value;
          logic [7:0]  index;
          value = symbol(line, 16 * h + k);
          index = hash(value);
          if (entry_length[index] != 0 && entry_tag[index] == value) begin
            for (int b = 0; b < int'(entry_length[index]); b++) begin
              if (position < 128) begin
                image[128*h + position] = entry_code[index][entry_length[index] - 1 - b];
              end
              position++;
            end
          end else begin
            for (int b = 0; b < int'(escape_length); b++) begin
              if (position < 128) begin
                image[128*h + position] = escape_code[escape_length - 1 - b];
              end
              position++;
            end
            for (int b = 0; b < 16; b++) begin
              if (position < 128) begin
                image[128*h + position] = value[15 - b];
              end
              position++;
            end
          end
        end
        half_bits[h] = position;
      end
    endfunction

    function read_result_t decode(input line_t image);
      read_result_t result;
      result.error = 0;
      result.data = '0;
      for (int h = 0; h < 2; h++) begin
        int unsigned next_position [128];
        bit          valid [128];
        bit          escape [128];
        int unsigned offset;

        // lookahead
        for (int p = 0; p < 128; p++) begin
          int unsigned window;
          int unsigned length;
          window = 0;
          for (int b = 0; b < 12; b++) begin
            window = window << 1;
            if (p + b < 128) begin
              window |= int'(image[128*h + p + b]);
            end
          end
          length = 0;
          for (int l = 1; l <= 12; l++) begin
            int unsigned prefix;
            prefix = window >> (12 - l);
            if (length == 0 && prefix >= first_code[l] && prefix - first_code[l] < code_count[l]) begin
              length = l;
            end
          end
          valid[p] = (length != 0);
          escape[p] = (length != 0 && length == escape_length && (window >> (12 - length)) == escape_code);
          if (escape[p]) begin
            length += 16;
          end
          next_position[p] = (p + length > 128) ? 129 : p + length;
        end

        // decode loop
        offset = 0;
        for (int k = 0; k < 16; k++) begin
          logic [15:0] value;
          if (offset >= 128 || !valid[offset] || next_position[offset] == 129) begin
            result.error = 1;
            break;
          end
          if (escape[offset]) begin
            for (int b = 0; b < 16; b++) begin
              value[15 - b] = image[128*h + offset + escape_length + b];
            end
          end else begin
            int unsigned length;
            int unsigned prefix;
            length = next_position[offset] - offset;
            prefix = 0;
            for (int b = 0; b < int'(length); b++) begin
              prefix = (prefix << 1) | int'(image[128*h + offset + b]);
            end
            value = dictionary[8'(prefix - first_code[length] + rank_base[length])];
          end
          result.data[16*(16*h + k) +: 16] = value;
          offset = next_position[offset];
        end
      end
      if (result.error) begin
        result.data = '0;
      end
      return result;
    endfunction
  endclass

  class lane_model;
    code_table   tables [2];
    code_table   previous [2];
    bit          generation;
    int unsigned sample_count [256];
    bit [15:0]   sample_value [256];
    int unsigned sampled_symbols;
    int unsigned sampled_lines;
    longint unsigned line_index;
    bit          sample_enable;
    bit          rebuild_window;

    function new();
      for (int g = 0; g < 2; g++) begin
        tables[g] = new();
        previous[g] = new();
      end
      reset();
    endfunction

    function void reset();
      for (int g = 0; g < 2; g++) begin
        tables[g].clear();
        previous[g].clear();
      end
      generation = 0;
      clear_samples();
      sampled_lines = 0;
      line_index = 0;
      sample_enable = 0;
      rebuild_window = 0;
    endfunction

    function void clear_samples();
      for (int i = 0; i < 256; i++) begin
        sample_count[i] = 0;
        sample_value[i] = 0;
      end
      sampled_symbols = 0;
    endfunction

    function bit sample_full();
      return sampled_symbols >= SAMPLE_LIMIT;
    endfunction

    // host_wr transfer, returns 1 when the line is chosen by the sampler
    function bit accept_line(input line_t line);
      bit chosen;
      chosen = (line_index % 64 == 0) && sample_enable && !rebuild_window && !sample_full();
      line_index++;
      if (chosen) begin
        for (int i = 0; i < 32; i++) begin
          logic [15:0] value;
          logic [7:0]  index;
          value = symbol(line, i);
          index = hash(value);
          if (sample_count[index] == 0 || sample_value[index] == value) begin
            sample_value[index] = value;
            sample_count[index]++;
          end else begin
            sample_count[index]--;
          end
        end
        sampled_symbols += 32;
        sampled_lines++;
      end
      return chosen;
    endfunction

    // tables of the generation being installed are computed at the start, since nothing is sampled during a rebuild
    function void rebuild_start();
      bit target;
      target = !generation;
      previous[target].copy_from(tables[target]);
      tables[target].build(sample_count, sample_value, sampled_symbols);
      rebuild_window = 1;
    endfunction

    function void rebuild_end();
      generation = !generation;
      rebuild_window = 0;
      previous[generation].copy_from(tables[generation]);
      clear_samples();
    endfunction

    function bit installed(input bit g);
      if (rebuild_window && g != generation) begin
        return 0;
      end
      return tables[g].installed;
    endfunction

    function write_result_t encode(input line_t line, input bit g);
      write_result_t result;
      line_t         image;
      int unsigned   half_bits [2];
      tables[g].encode(line, image, half_bits);
      if (tables[g].installed && half_bits[0] <= 128 && half_bits[1] <= 128) begin
        result.header = {g, 1'b1};
        result.image = image;
      end else begin
        result.header = 2'b00;
        result.image = line;
      end
      return result;
    endfunction

    // decode with a given table set, used for the settled state and both sides of an install
    function read_result_t decode_with(input logic [1:0] header, input line_t image, input code_table table_set,
                                       input bit is_installed);
      read_result_t result;
      if (!header[0]) begin
        result.error = 0;
        result.data = image;
      end else if (!is_installed) begin
        result.error = 1;
        result.data = '0;
      end else begin
        result = table_set.decode(image);
      end
      return result;
    endfunction

    function read_result_t decode(input logic [1:0] header, input line_t image);
      return decode_with(header, image, tables[header[1]], installed(header[1]));
    endfunction
  endclass

endpackage

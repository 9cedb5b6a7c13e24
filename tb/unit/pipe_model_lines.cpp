// Model line buffers of a span dump

#include <cstdio>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "pipeline.h"
#include "walker.h"

using namespace pilcomayo;

int main(int argc, char **argv)
{
    if (argc != 2) {
        std::fprintf(stderr, "usage: pipe_model_lines DIR (reads spans.hex, texture.hex and state.hex, "
                             "writes lines.hex)\n");
        return 2;
    }
    std::string dir = argv[1];

    // Load the texture words and the palette of capture 0
    std::vector<uint64_t> texture(1 << 19, 0);
    std::vector<uint16_t> palette(256, 0);
    std::ifstream texture_file(dir + "/texture.hex");
    std::ifstream state_file(dir + "/state.hex");
    std::ifstream spans_file(dir + "/spans.hex");
    if (!texture_file || !state_file || !spans_file) {
        std::fprintf(stderr, "pipe_model_lines: cannot open the dump in %s\n", dir.c_str());
        return 1;
    }
    unsigned capture, address;
    unsigned long long word;
    while (texture_file >> std::hex >> capture >> address >> word) {
        if (capture != 0 || address >= texture.size()) {
            std::fprintf(stderr, "pipe_model_lines: texture.hex holds more than one capture\n");
            return 1;
        }
        texture[address] = word;
    }
    while (state_file >> std::hex >> capture >> address >> word) {
        if (address >= 0x0F0 && address <= 0x1EF)
            palette[address - 0x0F0] = static_cast<uint16_t>(word);
    }

    // Draw every pair into its two lines and write them out when it ends
    std::FILE *lines = std::fopen((dir + "/lines.hex").c_str(), "w");
    if (!lines) {
        std::fprintf(stderr, "pipe_model_lines: cannot write %s/lines.hex\n", dir.c_str());
        return 1;
    }
    std::vector<uint64_t> line[2] = {std::vector<uint64_t>(PANEL_WIDTH, 0), std::vector<uint64_t>(PANEL_WIDTH, 0)};
    TexelCache cache;
    std::string text;
    int spans = 0, pairs = 0;
    while (std::getline(spans_file, text)) {
        std::istringstream fields(text);
        unsigned pair, kind;
        std::string bits;
        if (!(fields >> std::hex >> capture >> pair >> kind >> bits)) {
            std::fprintf(stderr, "pipe_model_lines: unparsed line: %s\n", text.c_str());
            return 1;
        }
        if (kind == 1) {
            for (int l = 0; l < 2; ++l) {
                for (int x = 0; x < PANEL_WIDTH; ++x)
                    std::fprintf(lines, "%04x %03x %03x %016llx\n", capture, 2 * pair + l, x,
                                 static_cast<unsigned long long>(line[l][x]));
                line[l].assign(PANEL_WIDTH, 0);
            }
            ++pairs;
            continue;
        }
        BitVector vector(456);
        if (!vector.from_hex(bits)) {
            std::fprintf(stderr, "pipe_model_lines: bad span vector: %s\n", text.c_str());
            return 1;
        }
        Span span = unpack_span(vector);
        render_span(span, texture.data(), palette.data(), &cache, line[span.y & 1].data());
        ++spans;
    }
    std::fclose(lines);
    std::printf("pipe_model_lines: %d spans in %d pairs drawn\n", spans, pairs);
    return 0;
}

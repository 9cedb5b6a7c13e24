// Specification reference for the model tests
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace reference {

typedef __int128 wide;

wide floor_div(wide a, wide b);
wide clamp(wide a, wide lo, wide hi);
int leading_zeros24(uint64_t a);
int bit_length(wide a);
int64_t wrap(wide a, int bits);
int64_t sign_extend(uint64_t value, int bits);
std::string text(wide value);

// List state
struct State {
    int64_t focal = 400;
    int64_t m[3][3] = {{4096, 0, 0}, {0, 4096, 0}, {0, 0, 4096}};
    int64_t t[3] = {0, 0, 0};
    int64_t ambient = 255;
    int64_t diffuse = 0;
    int64_t light[3] = {0, 0, 0};
    int format = 0, clamp_u = 0, clamp_v = 0, width_code = 0, height_code = 0;
    int palette_bank = 0, alpha_test = 0;
    int64_t base = 0;
    int toon = 0, fog = 0, edge_index = 0, cull_back = 0, cull_front = 0;
    int64_t polygon_id = 0;
};

int record_length(uint32_t opcode);
void apply_record(State &state, const uint32_t *words);

// Geometry
struct View {
    int64_t xv = 0, yv = 0, zv = 0, u = 0, v = 0, i = 0;
};

View transform(const State &state, int64_t x, int64_t y, int64_t z, int64_t nx, int64_t ny, int64_t nz,
               int64_t u, int64_t v);
View transform_words(const State &state, const uint32_t *words);
int clip(const View in[3], View out[4]);

struct Screen {
    int64_t sx = 0, sy = 0, q = 0, u = 0, v = 0, i = 0;
};

Screen project(const View &vertex, int64_t focal);

enum Verdict { kept, zero_area, back_face, front_face, left_of_screen, right_of_screen, no_line };
const char *verdict_name(Verdict verdict);

struct Record {
    int64_t next = 0x1FFF;
    int64_t id = 0;
    int toon = 0, fog = 0, edge_index = 0, alpha_test = 0, format = 0, clamp_u = 0, clamp_v = 0;
    int width_code = 0, height_code = 0, palette_bank = 0;
    int64_t base = 0;
    int ps = 0;
    int64_t y_start = 0, y_mid = 0, y_end = 0;
    int long_left = 0;
    int64_t xA = 0, yA = 0;
    int64_t x_long = 0, step_long = 0, x_ab = 0, step_ab = 0, x_bc = 0, step_bc = 0;
    // Attribute order Q, U, V, I
    int64_t start[4] = {0, 0, 0, 0};
    int64_t ddx[4] = {0, 0, 0, 0};
    int64_t ddy[4] = {0, 0, 0, 0};
};

Verdict cull(const Screen in[3], const State &state, int lines);
Verdict setup(const Screen in[3], const State &state, int64_t id, int lines, Record &record);
int64_t edge_x(int64_t xT, int64_t yT, int64_t step, int64_t y);

// Packed vectors, bit 0 first
struct Bits {
    std::vector<uint8_t> bit;
    void add(int width, int64_t value);
    uint64_t field(int position, int width) const;
    std::string hex() const;
};

Bits pack_record(const Record &record);
Bits pack_vertex(const View &vertex);

// Walker
struct Span {
    int64_t y = 0, x_first = 0, x_end = 0, id = 0;
    int toon = 0, fog = 0, edge_index = 0, alpha_test = 0, format = 0, clamp_u = 0, clamp_v = 0;
    int width_code = 0, height_code = 0, palette_bank = 0;
    int64_t base = 0;
    int ps = 0;
    int64_t start[4] = {0, 0, 0, 0};
    int64_t ddx[4] = {0, 0, 0, 0};
};

bool make_span(const Record &record, int64_t y, Span &span);
Bits pack_span(const Span &span);

struct List {
    std::vector<Record> records;
    std::vector<int> triangles_of_record;
};

// Parse list words from LIST_START onwards; false on a list error
bool build_list(const std::vector<uint32_t> &words, int lines, List &list);

struct Emitted {
    int record = 0;
    Span span;
};

// Walker work of a pair: carry list, first-line list, bucket records loaded and refused, union list
struct Work {
    int64_t carry = 0, first = 0, loaded = 0, refused = 0, united = 0;
};

class ActiveList {
public:
    void begin(const List *list, int lines);
    void pair(int j, std::vector<Emitted> &out, Work *work = nullptr);
    bool overflow = false;
    int first_line = 0;

private:
    const List *list_ = nullptr;
    int lines_ = 0;
    std::vector<int> active_;
    std::vector<uint8_t> dropped_;
};

// Ledger
const int64_t line_ticks = 142560;
const int64_t span_cycles = 16;
const int64_t bus_ticks = 40;
const int64_t post_ticks = 81600;
const int64_t latency_ticks = 5000;
const int64_t start_ticks = 80000;
const int64_t window_ticks = 64 * bus_ticks;
const int64_t queue_items = (2048 - 1) / 7;

// Walker cycles of a pair
int64_t walker_cycles(const Work &work);

struct Charge {
    int64_t line = 0;
    int64_t length = 0;
    int64_t words = 0;
};

// Span times are those of the kept spans and of the first dropped one, -1 after it
struct PairResult {
    int64_t release = 0, free = 0, start = 0, finish = 0, deadline = 0, walker = 0, interference = 0;
    int kept = 0;
    std::vector<int64_t> span_start, span_end;
};

class Ledger {
public:
    explicit Ledger(bool release_rule = true) : release_rule_(release_rule) {}
    PairResult pair(int j, const Work &work, const std::vector<Charge> &spans);
    bool overflow = false;
    int64_t first_line = 0;

private:
    bool release_rule_;
    int64_t pipeline_[4] = {start_ticks, start_ticks, start_ticks, start_ticks};
    int64_t walker_ = start_ticks;
    // fetched_[3i + d]: words of pair i's kept spans that end after the earliest start of pair i + d + 1
    // post_[i]: post has finished line 2i, which frees pair i's line buffers
    std::vector<int64_t> finish_, kept_, fetched_, post_;
};

// Span pipeline
int64_t seed(int k);

struct Reciprocal {
    int64_t r = 0;
    int s = 0;
};

Reciprocal reciprocal(int64_t q);

struct Sample {
    int64_t Q = 0, U = 0, V = 0, I = 0;
    int64_t q = 0, u = 0, v = 0, i = 0, depth = 0;
    Reciprocal recip;
    int64_t u16 = 0, v16 = 0, tu = 0, tv = 0;
};

Sample sample(const Span &span, int64_t n);
int64_t span_words(const Span &span);
int64_t wrap_texel(int64_t t, int64_t size, bool clamped);

struct Address {
    int64_t word = 0;
    int index = 0;
};

Address texel_address(const Span &span, int64_t tu, int64_t tv);
int64_t texel(int format, uint64_t word, int index, const uint16_t *palette, int bank);

struct Pixel {
    int64_t color = 0, i = 0;
    int toon = 0, fog = 0, edge = 0, cover = 0, stencil = 0;
    int64_t depth = 0, id = 0;
};

uint64_t pack_pixel(const Pixel &pixel);
Pixel unpack_pixel(uint64_t bits);
void render_span(const Span &span, const std::vector<uint64_t> &texture, const uint16_t *palette,
                 std::vector<Pixel> &line);

// Post-processing
struct RenderState {
    int64_t bg = 0, fog_color = 0, fog_control = 0, fog_start = 0, edge_control = 0;
    int64_t edge_color[4] = {0, 0, 0, 0};
    int64_t toon[32] = {};
    int64_t fog_table[32] = {};
    uint16_t palette[256] = {};
    void write(uint32_t register_address, uint32_t data);
};

void post_line(const RenderState &state, const std::vector<Pixel> &line, const std::vector<Pixel> *below,
               std::vector<uint32_t> &rgb);

// Whole frame of one list: walker, ledger, pipelines and post
struct Frame {
    std::vector<uint32_t> rgb;
    std::vector<std::vector<Pixel>> lines;
    bool range_overflow = false;
    int range_line = 0;
    bool time_overflow = false;
    int64_t time_line = 0;
    int64_t spans = 0, kept = 0;
    std::vector<PairResult> pairs;
    std::vector<std::vector<Charge>> charges;
};

void render_frame(const List *list, const RenderState &state, const std::vector<uint64_t> &texture, int lines,
                  Frame &frame);

} // namespace reference

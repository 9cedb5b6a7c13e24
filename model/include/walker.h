// Edge walker, span vectors and work ledger
#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "bits.h"
#include "geometry.h"

namespace pilcomayo {

const int SPAN_BITS = 452;
const int ACTIVE_LIMIT = 128;
const int PANEL_WIDTH = 800;

struct Span {
    uint32_t y = 0;
    uint32_t x_first = 0;
    uint32_t x_end = 0;
    uint32_t id = 0;
    uint32_t toon = 0;
    uint32_t fog = 0;
    uint32_t edge_index = 0;
    uint32_t alpha_test = 0;
    uint32_t format = 0;
    uint32_t clamp_u = 0;
    uint32_t clamp_v = 0;
    uint32_t width_code = 0;
    uint32_t height_code = 0;
    uint32_t palette_bank = 0;
    uint32_t base = 0;
    uint32_t ps = 0;
    int64_t Q_start = 0, dQdx = 0;
    int64_t U_start = 0, dUdx = 0;
    int64_t V_start = 0, dVdx = 0;
    int64_t I_start = 0, dIdx = 0;
    uint32_t shadow = 0;
};

BitVector pack_span(const Span &span);
Span unpack_span(const BitVector &bits);

// Span of a record on line y; false when the span is empty
bool make_span(const Record &record, int y, Span &span);

// Walker work of one pair, in the counts that the ledger charges
struct WalkCounts {
    int carry = 0;
    int first_line = 0;
    int loaded = 0;
    int refused = 0;
    int union_entries = 0;
    int cut_lines = 0;
};

// Active list of one render frame, walked pair by pair in order
class Walker {
public:
    void begin_frame(const ListHalf *list, int lines);

    // Spans of pair j in emission order. record_of, when given, receives
    // the record index of each span, and counts the walker's work.
    void walk_pair(int pair, std::vector<Span> &spans, std::vector<int32_t> *record_of = nullptr,
                   WalkCounts *counts = nullptr);

    bool range_overflow() const { return range_overflow_; }
    int range_line() const { return range_line_; }
    int max_active() const { return max_active_; }

private:
    void advance_line(int y, std::vector<int32_t> &active_out, int *retained, int *loaded, int *refused);

    const ListHalf *list_ = nullptr;
    int lines_ = 0;
    std::vector<int32_t> active_;
    std::vector<uint8_t> dropped_;
    bool range_overflow_ = false;
    int range_line_ = 0;
    int max_active_ = 0;
};

// Ledger time base and charges, in ticks of 2/9 ns
const int64_t RENDER_TICKS = 50;
const int64_t LINE_TICKS = 142560;
const int64_t SPAN_CYCLES = 16;
const int64_t BUS_TICKS = 40;
const int64_t PP_TICKS = 81600;
const int64_t LATENCY_TICKS = 5000;
const int64_t START_TICKS = 80000;
const int64_t WINDOW_TICKS = 2560;
const int64_t PAIR_CYCLES = 96;
const int64_t MERGE_CYCLES = 3;
const int64_t LOAD_CYCLES = 113;
const int64_t REFUSE_CYCLES = 46;
const int64_t EMIT_CYCLES = 36;
const int64_t QUEUE_ITEMS = 292;
const int64_t FLIGHT_WORDS = 64;
const int64_t START_LIMIT = int64_t(1) << 30;

// Texel-word bound of a span (w_s)
int64_t span_texel_words(const Span &span);

// Words a span can fetch (v_s)
int64_t span_fetch_words(const Span &span);

// Walker cycles of a pair (A_j)
int64_t walk_cycles(const WalkCounts &counts);

struct LedgerSpan {
    int64_t start = 0;
    int64_t end = 0;
    int64_t finish = 0;
    int64_t slack = 0;
    int64_t words = 0;
    bool evaluated = false;
    bool dropped = false;
};

struct LedgerPair {
    int pair = 0;
    int pipeline = 0;
    int64_t release = 0;
    int64_t free = 0;
    int64_t start = 0;
    int64_t finish = 0;
    int64_t deadline = 0;
    int64_t walker = 0;
    int64_t interference = 0;
    int64_t older_deadline = 0;
    int64_t fragments = 0;
    int64_t words = 0;
    int kept = 0;
    int dropped = 0;
    bool late = false;
    bool walked = true;
};

class Ledger {
public:
    void begin_frame();

    // Charge the spans of pair j in emission order. Returns how many of
    // them are kept; the rest are dropped for time.
    int charge_pair(int pair, const WalkCounts &counts, const std::vector<Span> &spans, LedgerPair &summary,
                    std::vector<LedgerSpan> *detail = nullptr);

    bool time_overflow() const { return time_overflow_; }
    int time_line() const { return time_line_; }

private:
    int64_t pipeline_free_[4] = {START_TICKS, START_TICKS, START_TICKS, START_TICKS};
    int64_t walker_free_ = START_TICKS;
    int64_t post_line_ = 0;
    std::vector<int64_t> post_free_;
    std::vector<int64_t> finish_;
    std::vector<int64_t> kept_;
    std::vector<std::array<int64_t, 3>> late_;
    bool time_overflow_ = false;
    int time_line_ = 0;
};

} // namespace pilcomayo

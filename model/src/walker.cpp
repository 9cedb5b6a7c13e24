// Edge walker and span vectors

#include "walker.h"

#include <algorithm>

namespace pilcomayo {

namespace {

const int64_t START_MIN = -(1ll << 47);
const int64_t START_MAX = (1ll << 47) - 1;

int64_t attribute_start(int64_t pa, int64_t dpdx, int64_t dpdy, int64_t dx, int64_t dy)
{
    int128 sum = static_cast<int128>(dx) * dpdx + static_cast<int128>(dy) * dpdy;
    int128 value = static_cast<int128>(pa) * 65536 + (sum >> 4);
    return static_cast<int64_t>(clamp128(value, START_MIN, START_MAX));
}

} // namespace

BitVector pack_span(const Span &s)
{
    BitVector bits(SPAN_BITS);
    BitWriter w(bits);
    w.add(9, s.y);
    w.add(10, s.x_first);
    w.add(10, s.x_end);
    w.add(11, s.id);
    w.add(1, s.toon);
    w.add(1, s.fog);
    w.add(2, s.edge_index);
    w.add(1, s.alpha_test);
    w.add(2, s.format);
    w.add(1, s.clamp_u);
    w.add(1, s.clamp_v);
    w.add(3, s.width_code);
    w.add(3, s.height_code);
    w.add(4, s.palette_bank);
    w.add(19, s.base);
    w.add(5, s.ps);
    w.add(48, s.Q_start);
    w.add(44, s.dQdx);
    w.add(48, s.U_start);
    w.add(44, s.dUdx);
    w.add(48, s.V_start);
    w.add(44, s.dVdx);
    w.add(48, s.I_start);
    w.add(44, s.dIdx);

    // Append the shadow flag, so every older field keeps its bit
    w.add(1, s.shadow);
    return bits;
}

Span unpack_span(const BitVector &bits)
{
    BitReader r(bits);
    Span s;
    s.y = static_cast<uint32_t>(r.take(9));
    s.x_first = static_cast<uint32_t>(r.take(10));
    s.x_end = static_cast<uint32_t>(r.take(10));
    s.id = static_cast<uint32_t>(r.take(11));
    s.toon = static_cast<uint32_t>(r.take(1));
    s.fog = static_cast<uint32_t>(r.take(1));
    s.edge_index = static_cast<uint32_t>(r.take(2));
    s.alpha_test = static_cast<uint32_t>(r.take(1));
    s.format = static_cast<uint32_t>(r.take(2));
    s.clamp_u = static_cast<uint32_t>(r.take(1));
    s.clamp_v = static_cast<uint32_t>(r.take(1));
    s.width_code = static_cast<uint32_t>(r.take(3));
    s.height_code = static_cast<uint32_t>(r.take(3));
    s.palette_bank = static_cast<uint32_t>(r.take(4));
    s.base = static_cast<uint32_t>(r.take(19));
    s.ps = static_cast<uint32_t>(r.take(5));
    s.Q_start = r.take_signed(48);
    s.dQdx = r.take_signed(44);
    s.U_start = r.take_signed(48);
    s.dUdx = r.take_signed(44);
    s.V_start = r.take_signed(48);
    s.dVdx = r.take_signed(44);
    s.I_start = r.take_signed(48);
    s.dIdx = r.take_signed(44);
    s.shadow = static_cast<uint32_t>(r.take(1));
    return s;
}

bool make_span(const Record &record, int y, Span &span)
{
    int64_t x_long = record.x_long + static_cast<int64_t>(y - record.y_start) * record.step_long;
    int64_t x_short;
    if (y < record.y_mid)
        x_short = record.x_ab + static_cast<int64_t>(y - record.y_start) * record.step_ab;
    else
        x_short = record.x_bc + static_cast<int64_t>(y - record.y_mid) * record.step_bc;
    int64_t left = record.long_left ? x_long : x_short;
    int64_t right = record.long_left ? x_short : x_long;

    int64_t x_first = clamp64((left + 32767) >> 16, 0, PANEL_WIDTH);
    int64_t x_end = clamp64((right + 32767) >> 16, 0, PANEL_WIDTH);
    if (x_first >= x_end)
        return false;

    span.y = static_cast<uint32_t>(y);
    span.x_first = static_cast<uint32_t>(x_first);
    span.x_end = static_cast<uint32_t>(x_end);
    span.id = record.id;
    span.toon = record.toon;
    span.fog = record.fog;
    span.edge_index = record.edge_index;
    span.shadow = record.shadow;
    span.alpha_test = record.alpha_test;
    span.format = record.format;
    span.clamp_u = record.clamp_u;
    span.clamp_v = record.clamp_v;
    span.width_code = record.width_code;
    span.height_code = record.height_code;
    span.palette_bank = record.palette_bank;
    span.base = record.base;
    span.ps = record.ps;

    // Attributes at the center of the first pixel
    int64_t dx = 16 * x_first + 8 - record.xA;
    int64_t dy = 16ll * y + 8 - record.yA;
    span.Q_start = attribute_start(record.Q_A, record.dQdx, record.dQdy, dx, dy);
    span.dQdx = record.dQdx;
    span.U_start = attribute_start(record.U_A, record.dUdx, record.dUdy, dx, dy);
    span.dUdx = record.dUdx;
    span.V_start = attribute_start(record.V_A, record.dVdx, record.dVdy, dx, dy);
    span.dVdx = record.dVdx;
    span.I_start = attribute_start(record.I_A, record.dIdx, record.dIdy, dx, dy);
    span.dIdx = record.dIdx;
    return true;
}

void Walker::begin_frame(const ListHalf *list, int lines)
{
    list_ = list;
    lines_ = lines;
    active_.clear();
    dropped_.assign(list ? list->records.size() : 0, 0);
    range_overflow_ = false;
    range_line_ = 0;
    max_active_ = 0;
}

void Walker::advance_line(int y, std::vector<int32_t> &active_out, int *retained, int *loaded, int *refused)
{
    active_out.clear();
    *retained = 0;
    *loaded = 0;
    *refused = 0;
    if (!list_ || y >= lines_)
        return;

    // Retire finished records
    const std::vector<Record> &records = list_->records;
    active_.erase(std::remove_if(active_.begin(), active_.end(),
                                 [&](int32_t r) { return records[r].y_end <= y; }),
                  active_.end());
    *retained = static_cast<int>(active_.size());

    // Merge the bucket in record order
    std::vector<int32_t> bucket;
    int32_t r = (y < static_cast<int>(list_->head.size())) ? list_->head[y] : -1;
    while (r >= 0) {
        if (!dropped_[r]) {
            active_.insert(std::upper_bound(active_.begin(), active_.end(), r), r);
            bucket.push_back(r);
        }
        uint32_t next = records[r].next;
        r = (next == RECORD_END) ? -1 : static_cast<int32_t>(next);
    }
    max_active_ = std::max(max_active_, static_cast<int>(active_.size()));

    // Drop the highest record indices beyond the limit
    if (active_.size() > static_cast<size_t>(ACTIVE_LIMIT)) {
        for (size_t k = ACTIVE_LIMIT; k < active_.size(); ++k)
            dropped_[active_[k]] = 1;
        active_.resize(ACTIVE_LIMIT);
        if (!range_overflow_) {
            range_overflow_ = true;
            range_line_ = y;
        }
    }

    // Count the bucket records loaded and refused
    for (int32_t record : bucket) {
        if (dropped_[record])
            ++*refused;
        else
            ++*loaded;
    }
    active_out = active_;
}

void Walker::walk_pair(int pair, std::vector<Span> &spans, std::vector<int32_t> *record_of, WalkCounts *counts)
{
    spans.clear();
    if (record_of)
        record_of->clear();
    std::vector<int32_t> first;
    std::vector<int32_t> second;
    int y0 = 2 * pair;
    int carry = 0, first_loaded = 0, first_refused = 0;
    int kept_on_second = 0, second_loaded = 0, second_refused = 0;
    advance_line(y0, first, &carry, &first_loaded, &first_refused);
    advance_line(y0 + 1, second, &kept_on_second, &second_loaded, &second_refused);

    // Count the walker's work as the ledger charges it
    if (counts) {
        *counts = WalkCounts();
        counts->carry = carry;
        counts->first_line = static_cast<int>(first.size());
        counts->loaded = first_loaded + second_loaded;
        counts->refused = first_refused + second_refused;
        counts->union_entries = static_cast<int>(first.size()) + second_loaded;
        counts->cut_lines = (first_refused > 0 ? 1 : 0) + (second_refused > 0 ? 1 : 0);
    }
    if (!list_)
        return;

    // Emit in record order, line 2j before line 2j + 1
    size_t a = 0;
    size_t b = 0;
    Span span;
    while (a < first.size() || b < second.size()) {
        int32_t r;
        if (b >= second.size() || (a < first.size() && first[a] <= second[b]))
            r = first[a];
        else
            r = second[b];
        const Record &record = list_->records[r];
        if (a < first.size() && first[a] == r) {
            ++a;
            if (make_span(record, y0, span)) {
                spans.push_back(span);
                if (record_of)
                    record_of->push_back(r);
            }
        }
        if (b < second.size() && second[b] == r) {
            ++b;
            if (make_span(record, y0 + 1, span)) {
                spans.push_back(span);
                if (record_of)
                    record_of->push_back(r);
            }
        }
    }
}

} // namespace pilcomayo

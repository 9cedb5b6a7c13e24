// Specification reference for the model tests

#include "reference.h"

#include <algorithm>

namespace reference {

static const wide one = 1;

wide floor_div(wide a, wide b)
{
    wide q = a / b;
    if (a % b != 0 && ((a < 0) != (b < 0)))
        --q;
    return q;
}

wide clamp(wide a, wide lo, wide hi)
{
    return a < lo ? lo : (a > hi ? hi : a);
}

int leading_zeros24(uint64_t a)
{
    int count = 0;
    for (int bit = 23; bit >= 0 && !((a >> bit) & 1); --bit)
        ++count;
    return count;
}

int bit_length(wide a)
{
    int length = 0;
    while (a > 0) {
        ++length;
        a >>= 1;
    }
    return length;
}

int64_t wrap(wide a, int bits)
{
    wide modulus = one << bits;
    wide low = a % modulus;
    if (low < 0)
        low += modulus;
    if (low >= modulus / 2)
        low -= modulus;
    return static_cast<int64_t>(low);
}

int64_t sign_extend(uint64_t value, int bits)
{
    return wrap(static_cast<wide>(value), bits);
}

std::string text(wide value)
{
    if (value == 0)
        return "0";
    bool negative = value < 0;
    std::string digits;
    while (value != 0) {
        int digit = static_cast<int>(value % 10);
        digits.push_back(static_cast<char>('0' + (digit < 0 ? -digit : digit)));
        value /= 10;
    }
    if (negative)
        digits.push_back('-');
    std::reverse(digits.begin(), digits.end());
    return digits;
}

// List records

int record_length(uint32_t opcode)
{
    switch (opcode) {
    case 0x01: return 1;
    case 0x02: return 9;
    case 0x03: return 3;
    case 0x04: return 4;
    case 0x05: return 2;
    case 0x06: return 1;
    case 0x07: return 2;
    default: return 0;
    }
}

static int64_t low16(uint32_t word) { return sign_extend(word & 0xFFFF, 16); }
static int64_t high16(uint32_t word) { return sign_extend(word >> 16, 16); }

void apply_record(State &state, const uint32_t *w)
{
    switch (w[0] >> 24) {
    case 0x01:
        state.focal = w[0] & 0xFFFF;
        break;
    case 0x02:
        state.m[0][0] = low16(w[1]);
        state.m[0][1] = high16(w[1]);
        state.m[0][2] = low16(w[2]);
        state.m[1][0] = high16(w[2]);
        state.m[1][1] = low16(w[3]);
        state.m[1][2] = high16(w[3]);
        state.m[2][0] = low16(w[4]);
        state.m[2][1] = high16(w[4]);
        state.m[2][2] = low16(w[5]);
        for (int r = 0; r < 3; ++r)
            state.t[r] = static_cast<int32_t>(w[6 + r]);
        break;
    case 0x03:
        state.ambient = (w[0] >> 8) & 0xFF;
        state.diffuse = w[0] & 0xFF;
        state.light[0] = low16(w[1]);
        state.light[1] = high16(w[1]);
        state.light[2] = low16(w[2]);
        break;
    case 0x05:
        state.format = w[0] & 3;
        state.clamp_u = (w[0] >> 2) & 1;
        state.clamp_v = (w[0] >> 3) & 1;
        state.width_code = (w[0] >> 4) & 7;
        state.height_code = (w[0] >> 7) & 7;
        state.palette_bank = (w[0] >> 10) & 15;
        state.alpha_test = (w[0] >> 14) & 1;
        state.base = w[1] & 0x7FFFF;
        break;
    case 0x06:
        state.toon = w[0] & 1;
        state.fog = (w[0] >> 1) & 1;
        state.edge_index = (w[0] >> 2) & 3;
        state.cull_back = (w[0] >> 4) & 1;
        state.cull_front = (w[0] >> 5) & 1;
        state.polygon_id = (w[0] >> 6) & 0x7FF;
        break;
    default:
        break;
    }
}

// Transform and lighting

View transform(const State &state, int64_t x, int64_t y, int64_t z, int64_t nx, int64_t ny, int64_t nz,
               int64_t u, int64_t v)
{
    const wide limit = (one << 23) - 1;
    wide p[3];
    wide n[3];
    for (int r = 0; r < 3; ++r) {
        wide acc = static_cast<wide>(state.m[r][0]) * x + static_cast<wide>(state.m[r][1]) * y +
                   static_cast<wide>(state.m[r][2]) * z;
        p[r] = clamp((acc >> 12) + state.t[r], -limit, limit);
        wide normal = static_cast<wide>(state.m[r][0]) * nx + static_cast<wide>(state.m[r][1]) * ny +
                      static_cast<wide>(state.m[r][2]) * nz;
        n[r] = normal >> 12;
    }
    wide dot = n[0] * state.light[0] + n[1] * state.light[1] + n[2] * state.light[2];
    wide d = clamp(dot, 0, one << 21);
    wide intensity = state.ambient + ((state.diffuse * d) >> 21);
    View out;
    out.xv = static_cast<int64_t>(p[0]);
    out.yv = static_cast<int64_t>(p[1]);
    out.zv = static_cast<int64_t>(p[2]);
    out.u = u;
    out.v = v;
    out.i = static_cast<int64_t>(intensity > 255 ? 255 : intensity);
    return out;
}

View transform_words(const State &state, const uint32_t *w)
{
    int64_t nx = sign_extend((w[0] >> 16) & 0xFF, 8);
    int64_t ny = sign_extend((w[0] >> 8) & 0xFF, 8);
    int64_t nz = sign_extend(w[0] & 0xFF, 8);
    return transform(state, low16(w[1]), high16(w[1]), low16(w[2]), nx, ny, nz, high16(w[2]), low16(w[3]));
}

// Near clipping

static View crossing(const View &p, const View &o)
{
    wide t = floor_div(static_cast<wide>(p.zv - 64) << 16, p.zv - o.zv);
    auto mix = [t](int64_t a, int64_t b) {
        return static_cast<int64_t>(a + ((static_cast<wide>(b - a) * t) >> 16));
    };
    View c;
    c.xv = mix(p.xv, o.xv);
    c.yv = mix(p.yv, o.yv);
    c.u = mix(p.u, o.u);
    c.v = mix(p.v, o.v);
    c.i = mix(p.i, o.i);
    c.zv = 64;
    return c;
}

int clip(const View in[3], View out[4])
{
    int count = 0;
    int inside = 0;
    for (int k = 0; k < 3; ++k)
        inside += in[k].zv >= 64;
    if (inside == 0)
        return 0;
    for (int k = 0; k < 3; ++k) {
        const View &a = in[k];
        const View &b = in[(k + 1) % 3];
        bool a_in = a.zv >= 64;
        bool b_in = b.zv >= 64;
        if (a_in)
            out[count++] = a;
        if (a_in && !b_in)
            out[count++] = crossing(a, b);
        if (!a_in && b_in)
            out[count++] = crossing(b, a);
    }
    return count;
}

// Projection

Screen project(const View &vertex, int64_t focal)
{
    const wide low = -(one << 17);
    const wide high = (one << 17) - 1;
    Screen s;
    wide q = floor_div((one << 30) - 1, vertex.zv);
    s.q = static_cast<int64_t>(q);
    s.sx = static_cast<int64_t>(clamp(6400 + ((static_cast<wide>(vertex.xv) * focal * q) >> 26), low, high));
    s.sy = static_cast<int64_t>(clamp(3840 - ((static_cast<wide>(vertex.yv) * focal * q) >> 26), low, high));
    s.u = vertex.u;
    s.v = vertex.v;
    s.i = vertex.i;
    return s;
}

const char *verdict_name(Verdict verdict)
{
    static const char *names[] = {"stored",         "zero_area",       "back_face", "front_face",
                                  "left_of_screen", "right_of_screen", "no_line"};
    return names[verdict];
}

// Culling and setup

static int64_t first_line(int64_t sy, int lines)
{
    return static_cast<int64_t>(clamp((static_cast<wide>(sy) - 8 + 15) >> 4, 0, lines));
}

Verdict cull(const Screen in[3], const State &state, int lines)
{
    wide area = static_cast<wide>(in[1].sx - in[0].sx) * (in[2].sy - in[0].sy) -
                static_cast<wide>(in[2].sx - in[0].sx) * (in[1].sy - in[0].sy);
    bool left = true, right = true;
    int64_t top = in[0].sy, bottom = in[0].sy;
    for (int k = 0; k < 3; ++k) {
        left = left && in[k].sx < 0;
        right = right && in[k].sx >= 12800;
        top = std::min(top, in[k].sy);
        bottom = std::max(bottom, in[k].sy);
    }
    if (area == 0)
        return zero_area;
    if (state.cull_back && area < 0)
        return back_face;
    if (state.cull_front && area > 0)
        return front_face;
    if (left)
        return left_of_screen;
    if (right)
        return right_of_screen;
    if (first_line(top, lines) >= first_line(bottom, lines))
        return no_line;
    return kept;
}

int64_t edge_x(int64_t xT, int64_t yT, int64_t step, int64_t y)
{
    return static_cast<int64_t>((static_cast<wide>(xT) << 12) + ((static_cast<wide>(16 * y + 8 - yT) * step) >> 4));
}

static int64_t edge_step(int64_t xT, int64_t yT, int64_t xD, int64_t yD)
{
    return static_cast<int64_t>(floor_div(static_cast<wide>(xD - xT) << 16, yD - yT));
}

Verdict setup(const Screen in[3], const State &state, int64_t id, int lines, Record &record)
{
    Verdict verdict = cull(in, state, lines);
    if (verdict != kept)
        return verdict;

    // Sort stably by sy
    int order[3] = {0, 1, 2};
    std::stable_sort(order, order + 3, [in](int a, int b) { return in[a].sy < in[b].sy; });
    const Screen &A = in[order[0]];
    const Screen &B = in[order[1]];
    const Screen &C = in[order[2]];

    Record r;
    r.id = id;
    r.toon = state.toon;
    r.fog = state.fog;
    r.edge_index = state.edge_index;
    r.alpha_test = state.alpha_test;
    r.format = state.format;
    r.clamp_u = state.clamp_u;
    r.clamp_v = state.clamp_v;
    r.width_code = state.width_code;
    r.height_code = state.height_code;
    r.palette_bank = state.palette_bank;
    r.base = state.base;
    r.y_start = first_line(A.sy, lines);
    r.y_mid = first_line(B.sy, lines);
    r.y_end = first_line(C.sy, lines);

    // Perspective normalization
    int64_t q_max = std::max(A.q, std::max(B.q, C.q));
    r.ps = leading_zeros24(static_cast<uint64_t>(q_max));
    const Screen *sorted[3] = {&A, &B, &C};
    wide attribute[4][3];
    for (int k = 0; k < 3; ++k) {
        wide Q = static_cast<wide>(sorted[k]->q) << r.ps;
        attribute[0][k] = Q;
        attribute[1][k] = (sorted[k]->u * Q) >> 16;
        attribute[2][k] = (sorted[k]->v * Q) >> 16;
        attribute[3][k] = sorted[k]->i;
    }

    // Gradients
    wide ex1 = B.sx - A.sx, ey1 = B.sy - A.sy, ex2 = C.sx - A.sx, ey2 = C.sy - A.sy;
    wide area = ex1 * ey2 - ex2 * ey1;
    wide a = area < 0 ? -area : area;
    int e = bit_length(a);
    wide ra = floor_div(one << (e + 31), a);
    const wide limit = (one << 43) - 1;
    for (int p = 0; p < 4; ++p) {
        wide dB = attribute[p][1] - attribute[p][0];
        wide dC = attribute[p][2] - attribute[p][0];
        wide nx = dB * ey2 - dC * ey1;
        wide ny = dC * ex1 - dB * ex2;
        wide gx = (nx * ra) >> (e + 11);
        wide gy = (ny * ra) >> (e + 11);
        int sign = area > 0 ? 1 : -1;
        r.start[p] = static_cast<int64_t>(attribute[p][0]);
        r.ddx[p] = static_cast<int64_t>(clamp(sign * gx, -limit, limit));
        r.ddy[p] = static_cast<int64_t>(clamp(sign * gy, -limit, limit));
    }
    r.long_left = area > 0;
    r.xA = A.sx;
    r.yA = A.sy;

    // Edges
    r.step_long = edge_step(A.sx, A.sy, C.sx, C.sy);
    r.x_long = edge_x(A.sx, A.sy, r.step_long, r.y_start);
    if (r.y_start < r.y_mid) {
        r.step_ab = edge_step(A.sx, A.sy, B.sx, B.sy);
        r.x_ab = edge_x(A.sx, A.sy, r.step_ab, r.y_start);
    }
    if (r.y_mid < r.y_end) {
        r.step_bc = edge_step(B.sx, B.sy, C.sx, C.sy);
        r.x_bc = edge_x(B.sx, B.sy, r.step_bc, r.y_mid);
    }
    record = r;
    return kept;
}

// Packed vectors

void Bits::add(int width, int64_t value)
{
    for (int k = 0; k < width; ++k)
        bit.push_back(k < 64 ? static_cast<uint8_t>((static_cast<uint64_t>(value) >> k) & 1)
                             : static_cast<uint8_t>(value < 0));
}

uint64_t Bits::field(int position, int width) const
{
    uint64_t value = 0;
    for (int k = 0; k < width; ++k)
        if (position + k < static_cast<int>(bit.size()) && bit[position + k])
            value |= 1ull << k;
    return value;
}

std::string Bits::hex() const
{
    static const char digits[] = "0123456789abcdef";
    int count = (static_cast<int>(bit.size()) + 3) / 4;
    std::string out;
    for (int d = count - 1; d >= 0; --d)
        out.push_back(digits[field(4 * d, 4)]);
    return out;
}

Bits pack_record(const Record &r)
{
    Bits b;
    b.add(13, r.next);
    b.add(23, 0);
    b.add(11, r.id);
    b.add(1, r.toon);
    b.add(1, r.fog);
    b.add(2, r.edge_index);
    b.add(1, r.alpha_test);
    b.add(2, r.format);
    b.add(1, r.clamp_u);
    b.add(1, r.clamp_v);
    b.add(3, r.width_code);
    b.add(3, r.height_code);
    b.add(4, r.palette_bank);
    b.add(19, r.base);
    b.add(5, r.ps);
    b.add(9, r.y_start);
    b.add(9, r.y_mid);
    b.add(9, r.y_end);
    b.add(1, r.long_left);
    b.add(18, r.xA);
    b.add(18, r.yA);
    b.add(36, r.x_long);
    b.add(36, r.step_long);
    b.add(36, r.x_ab);
    b.add(36, r.step_ab);
    b.add(36, r.x_bc);
    b.add(36, r.step_bc);
    for (int p = 0; p < 4; ++p) {
        b.add(p == 3 ? 8 : 24, r.start[p]);
        b.add(44, r.ddx[p]);
        b.add(44, r.ddy[p]);
    }
    b.add(864 - static_cast<int>(b.bit.size()), 0);
    return b;
}

Bits pack_vertex(const View &v)
{
    Bits b;
    b.add(24, v.xv);
    b.add(24, v.yv);
    b.add(24, v.zv);
    b.add(16, v.u);
    b.add(16, v.v);
    b.add(8, v.i);
    b.add(144 - static_cast<int>(b.bit.size()), 0);
    return b;
}

Bits pack_span(const Span &s)
{
    Bits b;
    b.add(9, s.y);
    b.add(10, s.x_first);
    b.add(10, s.x_end);
    b.add(11, s.id);
    b.add(1, s.toon);
    b.add(1, s.fog);
    b.add(2, s.edge_index);
    b.add(1, s.alpha_test);
    b.add(2, s.format);
    b.add(1, s.clamp_u);
    b.add(1, s.clamp_v);
    b.add(3, s.width_code);
    b.add(3, s.height_code);
    b.add(4, s.palette_bank);
    b.add(19, s.base);
    b.add(5, s.ps);
    for (int p = 0; p < 4; ++p) {
        b.add(48, s.start[p]);
        b.add(44, s.ddx[p]);
    }
    return b;
}

// Spans

bool make_span(const Record &r, int64_t y, Span &span)
{
    if (y < r.y_start || y >= r.y_end)
        return false;
    wide along = r.x_long + static_cast<wide>(y - r.y_start) * r.step_long;
    wide across = y < r.y_mid ? r.x_ab + static_cast<wide>(y - r.y_start) * r.step_ab
                              : r.x_bc + static_cast<wide>(y - r.y_mid) * r.step_bc;
    wide left = r.long_left ? along : across;
    wide right = r.long_left ? across : along;
    Span s;
    s.y = y;
    s.x_first = static_cast<int64_t>(clamp((left + 32767) >> 16, 0, 800));
    s.x_end = static_cast<int64_t>(clamp((right + 32767) >> 16, 0, 800));
    if (s.x_first >= s.x_end)
        return false;
    s.id = r.id;
    s.toon = r.toon;
    s.fog = r.fog;
    s.edge_index = r.edge_index;
    s.alpha_test = r.alpha_test;
    s.format = r.format;
    s.clamp_u = r.clamp_u;
    s.clamp_v = r.clamp_v;
    s.width_code = r.width_code;
    s.height_code = r.height_code;
    s.palette_bank = r.palette_bank;
    s.base = r.base;
    s.ps = r.ps;
    for (int p = 0; p < 4; ++p) {
        wide sum = static_cast<wide>(r.start[p]) * 65536 +
                   ((static_cast<wide>(16 * s.x_first + 8 - r.xA) * r.ddx[p] +
                     static_cast<wide>(16 * y + 8 - r.yA) * r.ddy[p]) >>
                    4);
        s.start[p] = static_cast<int64_t>(clamp(sum, -(one << 47), (one << 47) - 1));
        s.ddx[p] = r.ddx[p];
    }
    span = s;
    return true;
}

// List parser

bool build_list(const std::vector<uint32_t> &words, int lines, List &list)
{
    State state;
    std::vector<View> vertices;
    list = List();
    int triangles = 0;
    size_t at = 0;
    while (at < words.size()) {
        uint32_t opcode = words[at] >> 24;
        int length = record_length(opcode);
        if (length == 0 || at + length > words.size())
            return false;
        const uint32_t *w = &words[at];
        at += length;
        if (opcode == 0x04) {
            if (vertices.size() >= 6144)
                return false;
            vertices.push_back(transform_words(state, w));
            continue;
        }
        if (opcode != 0x07) {
            apply_record(state, w);
            continue;
        }
        if (triangles >= 2048)
            return false;
        int64_t index[3] = {w[0] & 0x1FFF, w[1] & 0x1FFF, (w[1] >> 13) & 0x1FFF};
        View corner[3];
        for (int k = 0; k < 3; ++k) {
            if (index[k] >= static_cast<int64_t>(vertices.size()))
                return false;
            corner[k] = vertices[index[k]];
        }
        View polygon[4];
        int count = clip(corner, polygon);
        for (int part = 0; part + 2 < count; ++part) {
            View tri[3] = {polygon[0], polygon[part + 1], polygon[part + 2]};
            Screen screen[3];
            for (int k = 0; k < 3; ++k)
                screen[k] = project(tri[k], state.focal);
            Record record;
            if (setup(screen, state, state.polygon_id, lines, record) == kept) {
                list.records.push_back(record);
                list.triangles_of_record.push_back(triangles);
            }
        }
        ++triangles;
    }
    return true;
}

// Active list

void ActiveList::begin(const List *list, int lines)
{
    list_ = list;
    lines_ = lines;
    active_.clear();
    dropped_.assign(list ? list->records.size() : 0, 0);
    overflow = false;
    first_line = 0;
}

void ActiveList::pair(int j, std::vector<Emitted> &out, Work *work)
{
    out.clear();
    Work counted;
    std::vector<int> on_line[2];
    for (int half = 0; half < 2; ++half) {
        int64_t y = 2 * j + half;
        std::vector<int> next;
        std::vector<int> arriving;
        for (int r : active_)
            if (list_->records[r].y_end > y)
                next.push_back(r);
        if (half == 0)
            counted.carry = static_cast<int64_t>(next.size());
        for (size_t r = 0; list_ && r < list_->records.size(); ++r)
            if (list_->records[r].y_start == y && !dropped_[r]) {
                next.push_back(static_cast<int>(r));
                arriving.push_back(static_cast<int>(r));
            }
        std::sort(next.begin(), next.end());
        for (int r : arriving) {
            bool kept = std::find(next.begin(), next.end(), r) - next.begin() < 128;
            (kept ? counted.loaded : counted.refused) += 1;
            if (kept && half == 1)
                counted.united += 1;
        }
        if (next.size() > 128) {
            for (size_t k = 128; k < next.size(); ++k)
                dropped_[next[k]] = 1;
            next.resize(128);
            if (!overflow)
                first_line = static_cast<int>(y);
            overflow = true;
        }
        active_ = next;
        on_line[half] = next;
        if (half == 0) {
            counted.first = static_cast<int64_t>(next.size());
            counted.united += counted.first;
        }
    }
    if (work)
        *work = counted;
    std::vector<int> both = on_line[0];
    both.insert(both.end(), on_line[1].begin(), on_line[1].end());
    std::sort(both.begin(), both.end());
    both.erase(std::unique(both.begin(), both.end()), both.end());
    for (int r : both) {
        for (int half = 0; half < 2; ++half) {
            if (!std::binary_search(on_line[half].begin(), on_line[half].end(), r))
                continue;
            Emitted item;
            item.record = r;
            if (make_span(list_->records[r], 2 * j + half, item.span))
                out.push_back(item);
        }
    }
}

// Ledger

int64_t walker_cycles(const Work &work)
{
    return 96 + 3 * (work.carry + work.first) + 113 * work.loaded + 46 * work.refused + 36 * work.united;
}

PairResult Ledger::pair(int j, const Work &work, const std::vector<Charge> &spans)
{
    const int64_t T = line_ticks;
    PairResult result;
    int k = j % 4;
    finish_.resize(j + 1, 0);
    kept_.resize(j + 1, 0);
    fetched_.resize(3 * (j + 1), 0);
    int64_t g = 0;
    for (int i = 0; i + 5 <= j; ++i)
        g = std::max(g, finish_[i]);
    int64_t kept_before = (j >= 4) ? kept_[j - 4] : 0;
    int64_t wait = (kept_before + 2 * work.united + 2 <= queue_items) ? g : pipeline_[k];
    walker_ = std::max(walker_, wait) + 50 * walker_cycles(work);
    result.walker = walker_;
    result.release = (release_rule_ && 2 * j + 1 >= 32) ? (2 * j + 2) * T : 0;
    post_.resize(j + 1, 0);
    if (j >= 4)
        result.free = post_[j - 4];
    int64_t start = std::max(std::max(pipeline_[k], walker_), std::max(result.release, result.free));
    result.start = start;
    result.interference = window_ticks;
    for (int i = std::max(0, j - 3); i < j; ++i)
        if (finish_[i] > start)
            result.interference += bus_ticks * (fetched_[i * 3 + (j - i - 1)] + 64);
    start = std::min(start + result.interference, int64_t(1) << 30);
    result.deadline = (2 * j + 31) * T - 2 * post_ticks;
    bool late = result.start + latency_ticks > result.deadline;
    if (late && !overflow) {
        overflow = true;
        first_line = std::max(2 * j - 1, 0);
    }

    // Earliest possible starts of pairs j + 1 to j + 3
    int64_t soonest[3];
    for (int d = 1; d <= 3; ++d) {
        int64_t n = j + d;
        int64_t release = (release_rule_ && 2 * n + 1 >= 32) ? (2 * n + 2) * T : 0;
        int64_t free = (n >= 4) ? post_[n - 4] : 0;
        soonest[d - 1] = std::max(release, free);
    }
    bool dropping = late;
    int64_t fetched[3] = {0, 0, 0};
    for (const Charge &s : spans) {
        if (dropping) {
            result.span_start.push_back(-1);
            result.span_end.push_back(-1);
            continue;
        }
        int64_t end = start + (s.length + span_cycles) * 50;
        result.span_start.push_back(start);
        result.span_end.push_back(end);
        if (end + latency_ticks > result.deadline) {
            dropping = true;
            if (!overflow)
                first_line = s.line;
            overflow = true;
            continue;
        }
        start = end;
        for (int d = 0; d < 3; ++d)
            if (end > soonest[d])
                fetched[d] += std::min(s.words, s.length);
        ++result.kept;
    }
    if (result.kept == 0)
        start = result.start;
    pipeline_[k] = start + latency_ticks;
    finish_[j] = pipeline_[k];
    kept_[j] = result.kept;
    for (int d = 0; d < 3; ++d)
        fetched_[j * 3 + d] = fetched[d];
    result.finish = pipeline_[k];

    // Post finishes line 2j - 1 after line 2j arrives, then line 2j, one line at a time
    int64_t previous = (j >= 1) ? post_[j - 1] : 0;
    int64_t odd_line = 2 * j - 1;
    int64_t odd_gate = (release_rule_ && odd_line >= 32) ? (odd_line + 1) * T : 0;
    int64_t even_gate = (release_rule_ && 2 * j >= 32) ? (2 * j + 1) * T : 0;
    int64_t odd_done = std::max(std::max(previous, result.finish), odd_gate) + post_ticks;
    post_[j] = std::max(odd_done, even_gate) + post_ticks;
    return result;
}

// Reciprocal and sampling

int64_t seed(int k)
{
    return static_cast<int64_t>(floor_div(one << 28, 1025 + 2 * k));
}

Reciprocal reciprocal(int64_t q)
{
    Reciprocal out;
    out.s = leading_zeros24(static_cast<uint64_t>(q));
    wide m = ((static_cast<wide>(q) << out.s) >> 6) & 0x3FFFF;
    int k = static_cast<int>((m >> 8) & 511);
    wide r0 = seed(k);
    wide e = ((one << 36) - m * r0) >> 18;
    wide r = (r0 * e) >> 17;
    out.r = static_cast<int64_t>(r < (one << 18) - 1 ? r : (one << 18) - 1);
    return out;
}

Sample sample(const Span &span, int64_t n)
{
    Sample s;
    s.Q = wrap(static_cast<wide>(span.start[0]) + static_cast<wide>(n) * span.ddx[0], 48);
    s.U = wrap(static_cast<wide>(span.start[1]) + static_cast<wide>(n) * span.ddx[1], 48);
    s.V = wrap(static_cast<wide>(span.start[2]) + static_cast<wide>(n) * span.ddx[2], 48);
    s.I = wrap(static_cast<wide>(span.start[3]) + static_cast<wide>(n) * span.ddx[3], 48);
    s.q = static_cast<int64_t>(clamp(s.Q >> 16, 1, (one << 24) - 1));
    s.u = static_cast<int64_t>(clamp(s.U >> 16, -(one << 23), (one << 23) - 1));
    s.v = static_cast<int64_t>(clamp(s.V >> 16, -(one << 23), (one << 23) - 1));
    s.i = static_cast<int64_t>(clamp(s.I >> 16, 0, 255));
    s.depth = s.q >> span.ps;
    s.recip = reciprocal(s.q);
    s.u16 = static_cast<int64_t>((static_cast<wide>(s.u) * s.recip.r) >> (25 - s.recip.s));
    s.v16 = static_cast<int64_t>((static_cast<wide>(s.v) * s.recip.r) >> (25 - s.recip.s));
    s.tu = s.u16 >> 4;
    s.tv = s.v16 >> 4;
    return s;
}

static void block_of(int format, int &width_log2, int &height_log2)
{
    width_log2 = format == 1 ? 1 : 2;
    height_log2 = format == 3 ? 2 : 1;
}

int64_t span_words(const Span &span)
{
    if (span.format == 0)
        return 0;
    int bw, bh;
    block_of(span.format, bw, bh);
    Sample first = sample(span, 0);
    Sample last = sample(span, span.x_end - 1 - span.x_first);
    int64_t dx = (last.tu >> bw) - (first.tu >> bw);
    int64_t dy = (last.tv >> bh) - (first.tv >> bh);
    return (dx < 0 ? -dx : dx) + (dy < 0 ? -dy : dy) + 1 + 2;
}

int64_t wrap_texel(int64_t t, int64_t size, bool clamped)
{
    if (clamped)
        return t < 0 ? 0 : (t > size - 1 ? size - 1 : t);
    return t & (size - 1);
}

Address texel_address(const Span &span, int64_t tu, int64_t tv)
{
    Address a;
    if (span.format == 0)
        return a;
    int64_t width = 8ll << span.width_code;
    int64_t height = 8ll << span.height_code;
    tu = wrap_texel(tu, width, span.clamp_u);
    tv = wrap_texel(tv, height, span.clamp_v);
    int bw, bh;
    block_of(span.format, bw, bh);
    int64_t stride = width >> bw;
    a.word = (span.base + (tv >> bh) * stride + (tu >> bw)) & 0x7FFFF;
    if (span.format == 1)
        a.index = static_cast<int>(2 * (tv & 1) + (tu & 1));
    else if (span.format == 2)
        a.index = static_cast<int>(4 * (tv & 1) + (tu & 3));
    else
        a.index = static_cast<int>(4 * (tv & 3) + (tu & 3));
    return a;
}

int64_t texel(int format, uint64_t word, int index, const uint16_t *palette, int bank)
{
    switch (format) {
    case 1: return (word >> (16 * index)) & 0xFFFF;
    case 2: return palette[(word >> (8 * index)) & 0xFF];
    case 3: return palette[16 * bank + ((word >> (4 * index)) & 15)];
    default: return 0xFFFF;
    }
}

uint64_t pack_pixel(const Pixel &p)
{
    return (static_cast<uint64_t>(p.color) & 0x7FFF) | (static_cast<uint64_t>(p.i & 0xFF) << 15) |
           (static_cast<uint64_t>(p.toon & 1) << 23) | (static_cast<uint64_t>(p.fog & 1) << 24) |
           (static_cast<uint64_t>(p.edge & 3) << 25) | (static_cast<uint64_t>(p.cover & 1) << 27) |
           (static_cast<uint64_t>(p.stencil & 1) << 28) | (static_cast<uint64_t>(p.depth & 0xFFFFFF) << 29) |
           (static_cast<uint64_t>(p.id & 0x7FF) << 53);
}

Pixel unpack_pixel(uint64_t b)
{
    Pixel p;
    p.color = b & 0x7FFF;
    p.i = (b >> 15) & 0xFF;
    p.toon = (b >> 23) & 1;
    p.fog = (b >> 24) & 1;
    p.edge = (b >> 25) & 3;
    p.cover = (b >> 27) & 1;
    p.stencil = (b >> 28) & 1;
    p.depth = (b >> 29) & 0xFFFFFF;
    p.id = (b >> 53) & 0x7FF;
    return p;
}

void render_span(const Span &span, const std::vector<uint64_t> &texture, const uint16_t *palette,
                 std::vector<Pixel> &line)
{
    for (int64_t n = 0; n < span.x_end - span.x_first; ++n) {
        int64_t x = span.x_first + n;
        Sample s = sample(span, n);
        int64_t value = 0xFFFF;
        if (span.format != 0) {
            Address a = texel_address(span, s.tu, s.tv);
            value = texel(span.format, texture[a.word], a.index, palette, span.palette_bank);
        }
        if (span.alpha_test && !((value >> 15) & 1))
            continue;
        if (s.depth < line[x].depth)
            continue;
        Pixel &p = line[x];
        p.color = value & 0x7FFF;
        p.i = s.i;
        p.toon = span.toon;
        p.fog = span.fog;
        p.edge = span.edge_index;
        p.cover = 1;
        p.stencil = 0;
        p.depth = s.depth;
        p.id = span.id;
    }
}

// Post-processing

void RenderState::write(uint32_t address, uint32_t data)
{
    if (address == 0x10)
        bg = data & 0xFFFFFF;
    else if (address == 0x11)
        fog_color = data & 0xFFFFFF;
    else if (address == 0x12)
        fog_control = data & 0x1F01;
    else if (address == 0x13)
        fog_start = data & 0xFFFFFF;
    else if (address == 0x14)
        edge_control = data & 3;
    else if (address >= 0x18 && address <= 0x1B)
        edge_color[address - 0x18] = data & 0xFFFFFF;
    else if (address >= 0x20 && address <= 0x3F)
        toon[address - 0x20] = data & 0xFF;
    else if (address >= 0x40 && address <= 0x5F)
        fog_table[address - 0x40] = data & 0xFF;
    else if (address >= 0x100 && address <= 0x1FF)
        palette[address - 0x100] = static_cast<uint16_t>(data & 0xFFFF);
}

struct Color {
    int64_t c[3];
};

static Color split(int64_t rgb)
{
    return Color{{(rgb >> 16) & 0xFF, (rgb >> 8) & 0xFF, rgb & 0xFF}};
}

static Color lit(const RenderState &state, const Pixel &p)
{
    if (!p.cover)
        return split(state.bg);
    int64_t ie = p.toon ? state.toon[p.i >> 3] : p.i;
    Color out;
    for (int ch = 0; ch < 3; ++ch) {
        int64_t c = (p.color >> (5 * ch)) & 31;
        int64_t expanded = (c << 3) | (c >> 2);
        out.c[ch] = (expanded * (ie + 1)) >> 8;
    }
    return out;
}

void post_line(const RenderState &state, const std::vector<Pixel> &line, const std::vector<Pixel> *below,
               std::vector<uint32_t> &rgb)
{
    rgb.assign(800, 0);
    for (int x = 0; x < 800; ++x) {
        const Pixel &p = line[x];
        const Pixel *r = x < 799 ? &line[x + 1] : nullptr;
        const Pixel *d = below ? &(*below)[x] : nullptr;
        Color C = lit(state, p);

        // Edge marking
        if ((state.edge_control & 1) && p.cover) {
            bool edge = false;
            for (const Pixel *n : {r, d})
                if (n && (!n->cover || n->id != p.id) && p.depth >= n->depth)
                    edge = true;
            if (edge)
                C = split(state.edge_color[p.edge]);
        }

        // Antialiasing
        if (state.edge_control & 2) {
            bool h = r && (r->cover != p.cover || r->id != p.id);
            bool v = d && (d->cover != p.cover || d->id != p.id);
            Color Lr = r ? lit(state, *r) : Color{{0, 0, 0}};
            Color Ld = d ? lit(state, *d) : Color{{0, 0, 0}};
            for (int ch = 0; ch < 3; ++ch) {
                if (h && v)
                    C.c[ch] = (2 * C.c[ch] + Lr.c[ch] + Ld.c[ch]) >> 2;
                else if (h)
                    C.c[ch] = (3 * C.c[ch] + Lr.c[ch]) >> 2;
                else if (v)
                    C.c[ch] = (3 * C.c[ch] + Ld.c[ch]) >> 2;
            }
        }

        // Fog
        if ((state.fog_control & 1) && p.cover && p.fog) {
            int shift = static_cast<int>((state.fog_control >> 8) & 31);
            int64_t index = (state.fog_start - p.depth) >> shift;
            index = index < 0 ? 0 : (index > 31 ? 31 : index);
            int64_t f = std::min<int64_t>(state.fog_table[index], 128);
            Color fog = split(state.fog_color);
            for (int ch = 0; ch < 3; ++ch)
                C.c[ch] = (C.c[ch] * (128 - f) + fog.c[ch] * f) >> 7;
        }

        // Place red in bits 23:16
        rgb[x] = static_cast<uint32_t>((C.c[0] << 16) | (C.c[1] << 8) | C.c[2]);
    }
}

// Whole frame

void render_frame(const List *list, const RenderState &state, const std::vector<uint64_t> &texture, int lines,
                  Frame &frame)
{
    frame = Frame();
    frame.lines.assign(lines, std::vector<Pixel>(800));
    ActiveList walker;
    List empty;
    walker.begin(list ? list : &empty, lines);
    Ledger ledger;
    for (int j = 0; j < lines / 2; ++j) {
        std::vector<Emitted> emitted;
        Work work;
        walker.pair(j, emitted, &work);
        std::vector<Charge> charges;
        for (const Emitted &item : emitted) {
            Charge c;
            c.line = item.span.y;
            c.length = item.span.x_end - item.span.x_first;
            c.words = span_words(item.span);
            charges.push_back(c);
        }
        PairResult result = ledger.pair(j, work, charges);
        frame.pairs.push_back(result);
        frame.charges.push_back(charges);
        frame.spans += static_cast<int64_t>(emitted.size());
        frame.kept += result.kept;
        for (int k = 0; k < result.kept; ++k)
            render_span(emitted[k].span, texture, state.palette, frame.lines[emitted[k].span.y]);
    }
    frame.range_overflow = walker.overflow;
    frame.range_line = walker.first_line;
    frame.time_overflow = ledger.overflow;
    frame.time_line = ledger.first_line;
    frame.rgb.clear();
    for (int y = 0; y < lines; ++y) {
        std::vector<uint32_t> row;
        post_line(state, frame.lines[y], y + 1 < lines ? &frame.lines[y + 1] : nullptr, row);
        frame.rgb.insert(frame.rgb.end(), row.begin(), row.end());
    }
}

} // namespace reference

// List parser, geometry and list writer

#include "geometry.h"

#include <algorithm>

namespace pilcomayo {

namespace {

int32_t low16(uint32_t word) { return static_cast<int16_t>(word & 0xFFFF); }
int32_t high16(uint32_t word) { return static_cast<int16_t>(word >> 16); }
int32_t signed8(uint32_t value) { return static_cast<int8_t>(value & 0xFF); }

const int64_t VIEW_LIMIT = (1 << 23) - 1;
const int64_t SCREEN_MIN = -(1 << 17);
const int64_t SCREEN_MAX = (1 << 17) - 1;
const int64_t GRADIENT_LIMIT = (1ll << 43) - 1;

int32_t line_of(int32_t y, int lines)
{
    return static_cast<int32_t>(clamp64((static_cast<int64_t>(y) - 8 + 15) >> 4, 0, lines));
}

} // namespace

int record_words(uint32_t opcode)
{
    switch (opcode) {
    case OP_VIEW: return 1;
    case OP_MATRIX: return 9;
    case OP_LIGHT: return 3;
    case OP_VERTEX: return 4;
    case OP_TEXTURE: return 2;
    case OP_MATERIAL: return 1;
    case OP_TRIANGLE: return 2;
    default: return 0;
    }
}

void apply_state_record(ListState &state, const uint32_t *words)
{
    switch (words[0] >> 24) {
    case OP_VIEW:
        state.focal = words[0] & 0xFFFF;
        break;
    case OP_MATRIX:
        state.m[0][0] = low16(words[1]);
        state.m[0][1] = high16(words[1]);
        state.m[0][2] = low16(words[2]);
        state.m[1][0] = high16(words[2]);
        state.m[1][1] = low16(words[3]);
        state.m[1][2] = high16(words[3]);
        state.m[2][0] = low16(words[4]);
        state.m[2][1] = high16(words[4]);
        state.m[2][2] = low16(words[5]);
        state.t[0] = static_cast<int32_t>(words[6]);
        state.t[1] = static_cast<int32_t>(words[7]);
        state.t[2] = static_cast<int32_t>(words[8]);
        break;
    case OP_LIGHT:
        state.ambient = (words[0] >> 8) & 0xFF;
        state.diffuse = words[0] & 0xFF;
        state.light[0] = low16(words[1]);
        state.light[1] = high16(words[1]);
        state.light[2] = low16(words[2]);
        break;
    case OP_TEXTURE:
        state.texture.format = words[0] & 3;
        state.texture.clamp_u = (words[0] >> 2) & 1;
        state.texture.clamp_v = (words[0] >> 3) & 1;
        state.texture.width_code = (words[0] >> 4) & 7;
        state.texture.height_code = (words[0] >> 7) & 7;
        state.texture.palette_bank = (words[0] >> 10) & 15;
        state.texture.alpha_test = (words[0] >> 14) & 1;
        state.texture.base = words[1] & 0x7FFFF;
        break;
    case OP_MATERIAL:
        state.material.toon = words[0] & 1;
        state.material.fog = (words[0] >> 1) & 1;
        state.material.edge_index = (words[0] >> 2) & 3;
        state.material.cull_back = (words[0] >> 4) & 1;
        state.material.cull_front = (words[0] >> 5) & 1;
        state.material.polygon_id = (words[0] >> 6) & 0x7FF;
        state.material.shadow = (words[0] >> 17) & 1;
        break;
    default:
        break;
    }
}

ViewVertex transform_vertex(const ListState &state, const uint32_t *words)
{
    return transform_vertex(state, low16(words[1]), high16(words[1]), low16(words[2]),
                            signed8(words[0] >> 16), signed8(words[0] >> 8), signed8(words[0]),
                            high16(words[2]), low16(words[3]));
}

ViewVertex transform_vertex(const ListState &state, int32_t x, int32_t y, int32_t z,
                            int32_t nx, int32_t ny, int32_t nz, int32_t u, int32_t v)
{
    int64_t p[3];
    int64_t n[3];
    for (int r = 0; r < 3; ++r) {
        int64_t acc = static_cast<int64_t>(state.m[r][0]) * x + static_cast<int64_t>(state.m[r][1]) * y +
                      static_cast<int64_t>(state.m[r][2]) * z;
        p[r] = clamp64((acc >> 12) + state.t[r], -VIEW_LIMIT, VIEW_LIMIT);
        int64_t normal = static_cast<int64_t>(state.m[r][0]) * nx + static_cast<int64_t>(state.m[r][1]) * ny +
                         static_cast<int64_t>(state.m[r][2]) * nz;
        n[r] = normal >> 12;
    }

    // Light with the view-space normal
    int64_t dot = n[0] * state.light[0] + n[1] * state.light[1] + n[2] * state.light[2];
    int64_t d = clamp64(dot, 0, 1ll << 21);
    int64_t intensity = std::min<int64_t>(255, state.ambient + ((static_cast<int64_t>(state.diffuse) * d) >> 21));

    ViewVertex out;
    out.xv = static_cast<int32_t>(p[0]);
    out.yv = static_cast<int32_t>(p[1]);
    out.zv = static_cast<int32_t>(p[2]);
    out.u = u;
    out.v = v;
    out.i = static_cast<int32_t>(intensity);
    return out;
}

BitVector pack_vertex(const ViewVertex &vertex)
{
    BitVector bits(VERTEX_BITS);
    BitWriter writer(bits);
    writer.add(24, vertex.xv);
    writer.add(24, vertex.yv);
    writer.add(24, vertex.zv);
    writer.add(16, vertex.u);
    writer.add(16, vertex.v);
    writer.add(8, vertex.i);
    return bits;
}

ViewVertex unpack_vertex(const BitVector &bits)
{
    BitReader reader(bits);
    ViewVertex vertex;
    vertex.xv = static_cast<int32_t>(reader.take_signed(24));
    vertex.yv = static_cast<int32_t>(reader.take_signed(24));
    vertex.zv = static_cast<int32_t>(reader.take_signed(24));
    vertex.u = static_cast<int32_t>(reader.take_signed(16));
    vertex.v = static_cast<int32_t>(reader.take_signed(16));
    vertex.i = static_cast<int32_t>(reader.take(8));
    return vertex;
}

namespace {

// Crossing from the inside vertex toward the outside one
ViewVertex crossing(const ViewVertex &p, const ViewVertex &o)
{
    int64_t t = floordiv(static_cast<int64_t>(p.zv - ZNEAR) * 65536, static_cast<int64_t>(p.zv) - o.zv);
    auto lerp = [t](int32_t from, int32_t to) {
        return static_cast<int32_t>(from + (((static_cast<int64_t>(to) - from) * t) >> 16));
    };
    ViewVertex c;
    c.xv = lerp(p.xv, o.xv);
    c.yv = lerp(p.yv, o.yv);
    c.zv = ZNEAR;
    c.u = lerp(p.u, o.u);
    c.v = lerp(p.v, o.v);
    c.i = lerp(p.i, o.i);
    return c;
}

} // namespace

int clip_triangle(const ViewVertex in[3], ViewVertex out[4])
{
    bool inside[3];
    int count_inside = 0;
    for (int k = 0; k < 3; ++k) {
        inside[k] = in[k].zv >= ZNEAR;
        count_inside += inside[k] ? 1 : 0;
    }
    if (count_inside == 0)
        return 0;

    int count = 0;
    for (int k = 0; k < 3; ++k) {
        const ViewVertex &a = in[k];
        const ViewVertex &b = in[(k + 1) % 3];
        bool a_in = inside[k];
        bool b_in = inside[(k + 1) % 3];
        if (a_in)
            out[count++] = a;
        if (a_in && !b_in)
            out[count++] = crossing(a, b);
        else if (!a_in && b_in)
            out[count++] = crossing(b, a);
    }
    return count;
}

ScreenVertex project_vertex(const ViewVertex &vertex, uint32_t focal)
{
    ScreenVertex out;
    int64_t q = floordiv((1ll << 30) - 1, vertex.zv);
    int128 px = static_cast<int128>(vertex.xv) * focal * q;
    int128 py = static_cast<int128>(vertex.yv) * focal * q;
    out.sx = static_cast<int32_t>(clamp128(6400 + (px >> 26), SCREEN_MIN, SCREEN_MAX));
    out.sy = static_cast<int32_t>(clamp128(3840 - (py >> 26), SCREEN_MIN, SCREEN_MAX));
    out.q = static_cast<uint32_t>(q);
    out.u = vertex.u;
    out.v = vertex.v;
    out.i = vertex.i;
    return out;
}

BitVector pack_record(const Record &r)
{
    BitVector bits(RECORD_BITS);
    BitWriter w(bits);
    w.add(13, r.next);
    w.add(23, 0);
    w.add(11, r.id);
    w.add(1, r.toon);
    w.add(1, r.fog);
    w.add(2, r.edge_index);
    w.add(1, r.alpha_test);
    w.add(2, r.format);
    w.add(1, r.clamp_u);
    w.add(1, r.clamp_v);
    w.add(3, r.width_code);
    w.add(3, r.height_code);
    w.add(4, r.palette_bank);
    w.add(19, r.base);
    w.add(5, r.ps);
    w.add(9, r.y_start);
    w.add(9, r.y_mid);
    w.add(9, r.y_end);
    w.add(1, r.long_left);
    w.add(18, r.xA);
    w.add(18, r.yA);
    w.add(36, r.x_long);
    w.add(36, r.step_long);
    w.add(36, r.x_ab);
    w.add(36, r.step_ab);
    w.add(36, r.x_bc);
    w.add(36, r.step_bc);
    w.add(24, r.Q_A);
    w.add(44, r.dQdx);
    w.add(44, r.dQdy);
    w.add(24, r.U_A);
    w.add(44, r.dUdx);
    w.add(44, r.dUdy);
    w.add(24, r.V_A);
    w.add(44, r.dVdx);
    w.add(44, r.dVdy);
    w.add(8, r.I_A);
    w.add(44, r.dIdx);
    w.add(44, r.dIdy);
    w.add(1, r.shadow);
    return bits;
}

Record unpack_record(const BitVector &bits)
{
    BitReader rd(bits);
    Record r;
    r.next = static_cast<uint32_t>(rd.take(13));
    rd.skip(23);
    r.id = static_cast<uint32_t>(rd.take(11));
    r.toon = static_cast<uint32_t>(rd.take(1));
    r.fog = static_cast<uint32_t>(rd.take(1));
    r.edge_index = static_cast<uint32_t>(rd.take(2));
    r.alpha_test = static_cast<uint32_t>(rd.take(1));
    r.format = static_cast<uint32_t>(rd.take(2));
    r.clamp_u = static_cast<uint32_t>(rd.take(1));
    r.clamp_v = static_cast<uint32_t>(rd.take(1));
    r.width_code = static_cast<uint32_t>(rd.take(3));
    r.height_code = static_cast<uint32_t>(rd.take(3));
    r.palette_bank = static_cast<uint32_t>(rd.take(4));
    r.base = static_cast<uint32_t>(rd.take(19));
    r.ps = static_cast<uint32_t>(rd.take(5));
    r.y_start = static_cast<int32_t>(rd.take(9));
    r.y_mid = static_cast<int32_t>(rd.take(9));
    r.y_end = static_cast<int32_t>(rd.take(9));
    r.long_left = static_cast<uint32_t>(rd.take(1));
    r.xA = static_cast<int32_t>(rd.take_signed(18));
    r.yA = static_cast<int32_t>(rd.take_signed(18));
    r.x_long = rd.take_signed(36);
    r.step_long = rd.take_signed(36);
    r.x_ab = rd.take_signed(36);
    r.step_ab = rd.take_signed(36);
    r.x_bc = rd.take_signed(36);
    r.step_bc = rd.take_signed(36);
    r.Q_A = static_cast<uint32_t>(rd.take(24));
    r.dQdx = rd.take_signed(44);
    r.dQdy = rd.take_signed(44);
    r.U_A = static_cast<int32_t>(rd.take_signed(24));
    r.dUdx = rd.take_signed(44);
    r.dUdy = rd.take_signed(44);
    r.V_A = static_cast<int32_t>(rd.take_signed(24));
    r.dVdx = rd.take_signed(44);
    r.dVdy = rd.take_signed(44);
    r.I_A = static_cast<uint32_t>(rd.take(8));
    r.dIdx = rd.take_signed(44);
    r.dIdy = rd.take_signed(44);
    r.shadow = static_cast<uint32_t>(rd.take(1));
    return r;
}

namespace {

struct Edge {
    int64_t x = 0;
    int64_t step = 0;
};

// X of an edge at its first line, and its step per line
Edge edge_at(const ScreenVertex &top, const ScreenVertex &bottom, int32_t first_line)
{
    Edge edge;
    edge.step = floordiv((static_cast<int64_t>(bottom.sx) - top.sx) * 65536,
                         static_cast<int64_t>(bottom.sy) - top.sy);
    edge.x = static_cast<int64_t>(top.sx) * 4096 +
             (((16ll * first_line + 8 - top.sy) * edge.step) >> 4);
    return edge;
}

void gradient(int64_t pa, int64_t pb, int64_t pc, int64_t ex1, int64_t ey1, int64_t ex2, int64_t ey2,
              int128 ra, int e, int sign, int64_t &dpdx, int64_t &dpdy)
{
    int128 nx = static_cast<int128>(pb - pa) * ey2 - static_cast<int128>(pc - pa) * ey1;
    int128 ny = static_cast<int128>(pc - pa) * ex1 - static_cast<int128>(pb - pa) * ex2;
    int128 gx = (nx * ra) >> (e + 11);
    int128 gy = (ny * ra) >> (e + 11);
    dpdx = static_cast<int64_t>(clamp128(sign * gx, -GRADIENT_LIMIT, GRADIENT_LIMIT));
    dpdy = static_cast<int64_t>(clamp128(sign * gy, -GRADIENT_LIMIT, GRADIENT_LIMIT));
}

} // namespace

SetupResult setup_triangle(const ScreenVertex in[3], const TextureState &texture,
                           const MaterialState &material, uint32_t id, int lines, Record &record)
{
    // Cull in the triangle's own order
    int64_t cull_area = (static_cast<int64_t>(in[1].sx) - in[0].sx) * (static_cast<int64_t>(in[2].sy) - in[0].sy) -
                        (static_cast<int64_t>(in[2].sx) - in[0].sx) * (static_cast<int64_t>(in[1].sy) - in[0].sy);
    if (cull_area == 0)
        return SetupResult::zero_area;
    if (material.cull_back && cull_area < 0)
        return SetupResult::back_face;
    if (material.cull_front && cull_area > 0)
        return SetupResult::front_face;
    if (in[0].sx < 0 && in[1].sx < 0 && in[2].sx < 0)
        return SetupResult::left_of_screen;
    if (in[0].sx >= 12800 && in[1].sx >= 12800 && in[2].sx >= 12800)
        return SetupResult::right_of_screen;

    // Sort by sy, stable
    int order[3] = {0, 1, 2};
    std::stable_sort(order, order + 3, [&](int a, int b) { return in[a].sy < in[b].sy; });
    const ScreenVertex &A = in[order[0]];
    const ScreenVertex &B = in[order[1]];
    const ScreenVertex &C = in[order[2]];

    int32_t y_start = line_of(A.sy, lines);
    int32_t y_mid = line_of(B.sy, lines);
    int32_t y_end = line_of(C.sy, lines);
    if (y_start >= y_end)
        return SetupResult::no_line;

    // Normalize the perspective term
    uint32_t q_max = std::max(A.q, std::max(B.q, C.q));
    int ps = lzc24(q_max);
    int64_t Q[3], U[3], V[3], I[3];
    const ScreenVertex *sorted[3] = {&A, &B, &C};
    for (int k = 0; k < 3; ++k) {
        Q[k] = static_cast<int64_t>(sorted[k]->q) << ps;
        U[k] = (static_cast<int64_t>(sorted[k]->u) * Q[k]) >> 16;
        V[k] = (static_cast<int64_t>(sorted[k]->v) * Q[k]) >> 16;
        I[k] = sorted[k]->i;
    }

    // Gradients
    int64_t ex1 = static_cast<int64_t>(B.sx) - A.sx;
    int64_t ey1 = static_cast<int64_t>(B.sy) - A.sy;
    int64_t ex2 = static_cast<int64_t>(C.sx) - A.sx;
    int64_t ey2 = static_cast<int64_t>(C.sy) - A.sy;
    int64_t area = ex1 * ey2 - ex2 * ey1;
    uint64_t a = static_cast<uint64_t>(area < 0 ? -area : area);
    int e = bit_length(a);
    int128 ra = floordiv128(static_cast<int128>(1) << (e + 31), static_cast<int128>(a));
    int sign = area > 0 ? 1 : -1;

    record = Record();
    gradient(Q[0], Q[1], Q[2], ex1, ey1, ex2, ey2, ra, e, sign, record.dQdx, record.dQdy);
    gradient(U[0], U[1], U[2], ex1, ey1, ex2, ey2, ra, e, sign, record.dUdx, record.dUdy);
    gradient(V[0], V[1], V[2], ex1, ey1, ex2, ey2, ra, e, sign, record.dVdx, record.dVdy);
    gradient(I[0], I[1], I[2], ex1, ey1, ex2, ey2, ra, e, sign, record.dIdx, record.dIdy);

    // Edges
    Edge long_edge = edge_at(A, C, y_start);
    Edge ab;
    Edge bc;
    if (y_mid > y_start)
        ab = edge_at(A, B, y_start);
    if (y_end > y_mid)
        bc = edge_at(B, C, y_mid);

    record.id = id;
    record.toon = material.toon;
    record.fog = material.fog;
    record.edge_index = material.edge_index;
    record.shadow = material.shadow;
    record.alpha_test = texture.alpha_test;
    record.format = texture.format;
    record.clamp_u = texture.clamp_u;
    record.clamp_v = texture.clamp_v;
    record.width_code = texture.width_code;
    record.height_code = texture.height_code;
    record.palette_bank = texture.palette_bank;
    record.base = texture.base;
    record.ps = static_cast<uint32_t>(ps);
    record.y_start = y_start;
    record.y_mid = y_mid;
    record.y_end = y_end;
    record.long_left = area > 0 ? 1 : 0;
    record.xA = A.sx;
    record.yA = A.sy;
    record.x_long = long_edge.x;
    record.step_long = long_edge.step;
    record.x_ab = ab.x;
    record.step_ab = ab.step;
    record.x_bc = bc.x;
    record.step_bc = bc.step;
    record.Q_A = static_cast<uint32_t>(Q[0]);
    record.U_A = static_cast<int32_t>(U[0]);
    record.V_A = static_cast<int32_t>(V[0]);
    record.I_A = static_cast<uint32_t>(I[0]);
    return SetupResult::stored;
}

void ListBuilder::start(int number, int lines)
{
    half_ = ListHalf();
    half_.number = number;
    half_.lines = lines;
    half_.head.assign(lines, -1);
    half_.tail.assign(lines, -1);
    state_ = ListState();
    count_ = 0;
    needed_ = 0;
    triangles_ = 0;
    error_ = ParseError::none;
}

ParseError ListBuilder::feed(uint32_t word)
{
    if (error_ != ParseError::none)
        return error_;
    if (count_ == 0) {
        needed_ = record_words(word >> 24);
        if (needed_ == 0) {
            error_ = ParseError::unknown_opcode;
            return error_;
        }
    }
    words_[count_++] = word;
    if (count_ == needed_) {
        run_record();
        count_ = 0;
    }
    return error_;
}

ParseError ListBuilder::finish()
{
    if (error_ == ParseError::none && count_ != 0)
        error_ = ParseError::cut_record;
    return error_;
}

void ListBuilder::run_record()
{
    uint32_t opcode = words_[0] >> 24;
    if (opcode == OP_VERTEX) {
        if (half_.vertices.size() >= static_cast<size_t>(MAX_VERTICES)) {
            error_ = ParseError::too_many_vertices;
            return;
        }
        half_.vertices.push_back(transform_vertex(state_, words_));
    } else if (opcode == OP_TRIANGLE) {
        run_triangle();
    } else {
        apply_state_record(state_, words_);
    }
}

void ListBuilder::run_triangle()
{
    if (triangles_ >= static_cast<uint32_t>(MAX_TRIANGLES)) {
        error_ = ParseError::too_many_triangles;
        return;
    }
    uint32_t index[3] = {words_[0] & 0x1FFF, words_[1] & 0x1FFF, (words_[1] >> 13) & 0x1FFF};
    for (uint32_t k : index) {
        if (k >= half_.vertices.size()) {
            error_ = ParseError::missing_vertex;
            return;
        }
    }
    ++triangles_;

    ViewVertex corners[3] = {half_.vertices[index[0]], half_.vertices[index[1]], half_.vertices[index[2]]};
    ViewVertex clipped[4];
    int count = clip_triangle(corners, clipped);
    for (int t = 0; t + 2 < count; ++t) {
        ScreenVertex screen[3] = {project_vertex(clipped[0], state_.focal),
                                  project_vertex(clipped[t + 1], state_.focal),
                                  project_vertex(clipped[t + 2], state_.focal)};
        Record record;
        if (setup_triangle(screen, state_.texture, state_.material, state_.material.polygon_id,
                           half_.lines, record) == SetupResult::stored)
            write_record(record);
    }
}

void ListBuilder::write_record(Record &record)
{
    int32_t index = static_cast<int32_t>(half_.records.size());
    record.next = RECORD_END;
    int32_t bucket = record.y_start;
    if (half_.head[bucket] < 0)
        half_.head[bucket] = index;
    else
        half_.records[half_.tail[bucket]].next = static_cast<uint32_t>(index);
    half_.tail[bucket] = index;
    half_.records.push_back(record);
}

} // namespace pilcomayo

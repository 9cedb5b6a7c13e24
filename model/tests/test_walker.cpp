// Fill convention, spans and active list tests

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "walker";

struct Corner {
    int64_t x, y;
};

// Cover every line of a screen-space triangle through the model, counting pixels
void cover_triangle(const Corner &a, const Corner &b, const Corner &c, int lines, std::vector<int> &count,
                    int &stored)
{
    model::ScreenVertex vertices[3];
    const Corner *corner[3] = {&a, &b, &c};
    for (int k = 0; k < 3; ++k) {
        vertices[k].sx = static_cast<int32_t>(corner[k]->x);
        vertices[k].sy = static_cast<int32_t>(corner[k]->y);
        vertices[k].q = 1 << 20;
    }
    model::Record record;
    if (model::setup_triangle(vertices, model::TextureState(), model::MaterialState(), 0, lines, record) !=
        model::SetupResult::stored)
        return;
    ++stored;
    for (int y = record.y_start; y < record.y_end; ++y) {
        model::Span span;
        if (!model::make_span(record, y, span))
            continue;
        for (uint32_t x = span.x_first; x < span.x_end; ++x)
            ++count[y * 800 + x];
    }
}

// Rectangle tiled by a jittered grid; every pixel centre inside is covered exactly once
void check_tiling(std::mt19937_64 &random, int64_t x0, int64_t y0, int64_t x1, int64_t y1, int columns, int rows,
                  const std::string &context)
{
    const int lines = 480;
    std::vector<Corner> grid((columns + 1) * (rows + 1));
    int64_t cell_x = (x1 - x0) / columns;
    int64_t cell_y = (y1 - y0) / rows;
    for (int r = 0; r <= rows; ++r) {
        for (int c = 0; c <= columns; ++c) {
            int64_t x = c == columns ? x1 : x0 + c * cell_x;
            int64_t y = r == rows ? y1 : y0 + r * cell_y;
            int64_t jitter_x = static_cast<int64_t>(random() % (cell_x / 2 + 1)) - cell_x / 4;
            int64_t jitter_y = static_cast<int64_t>(random() % (cell_y / 2 + 1)) - cell_y / 4;
            if (c > 0 && c < columns)
                x += jitter_x;
            if (r > 0 && r < rows)
                y += jitter_y;
            grid[r * (columns + 1) + c] = Corner{x, y};
        }
    }
    std::vector<int> count(800 * lines, 0);
    int stored = 0;
    for (int r = 0; r < rows; ++r) {
        for (int c = 0; c < columns; ++c) {
            const Corner &p00 = grid[r * (columns + 1) + c];
            const Corner &p10 = grid[r * (columns + 1) + c + 1];
            const Corner &p01 = grid[(r + 1) * (columns + 1) + c];
            const Corner &p11 = grid[(r + 1) * (columns + 1) + c + 1];
            bool flip = random() & 1;
            bool reverse = random() & 1;
            const Corner *halves[2][3] = {{&p00, &p10, flip ? &p01 : &p11}, {flip ? &p10 : &p00, &p11, &p01}};
            for (auto &triangle : halves) {
                if (reverse)
                    cover_triangle(*triangle[0], *triangle[2], *triangle[1], lines, count, stored);
                else
                    cover_triangle(*triangle[0], *triangle[1], *triangle[2], lines, count, stored);
            }
        }
    }
    int holes = 0, overlaps = 0, outside = 0;
    for (int y = 0; y < lines; ++y) {
        for (int x = 0; x < 800; ++x) {
            int64_t cx = 16 * x + 8, cy = 16 * y + 8;
            bool inside = cx >= x0 && cx < x1 && cy >= y0 && cy < y1;
            int n = count[y * 800 + x];
            if (inside && n == 0)
                ++holes;
            if (n > 1)
                ++overlaps;
            if (!inside && n > 0)
                ++outside;
        }
    }
    CHECK_EQ_AT(holes, 0, context);
    CHECK_EQ_AT(overlaps, 0, context);
    CHECK_EQ_AT(outside, 0, context);
    CHECK(stored > 0, context);
}

std::vector<uint32_t> flat_triangle(int top_y, int bottom_y, int left_x, int right_x)
{
    std::vector<uint32_t> words;
    add_vertex(words, left_x, top_y, 0);
    add_vertex(words, right_x, top_y, 0);
    add_vertex(words, (left_x + right_x) / 2, bottom_y, 0);
    return words;
}

// Object y that the flat view puts at subpixel row sy (sy < 3840)
int object_y(int sy)
{
    return 3841 - sy;
}

model::ListBuilder build(const std::vector<uint32_t> &list, int lines)
{
    model::ListBuilder builder;
    builder.start(0, lines);
    for (uint32_t word : list)
        builder.feed(word);
    builder.finish();
    return builder;
}

// Walk a whole frame through the model and the reference and compare every pair
void compare_walk(const std::vector<uint32_t> &list, int lines, const std::string &context, bool &overflow,
                  int &range_line)
{
    model::ListBuilder builder = build(list, lines);
    ref::List expected_list;
    CHECK(ref::build_list(list, lines, expected_list), context + " reference list");
    CHECK_EQ_AT(builder.half().records.size(), expected_list.records.size(), context);
    model::Walker walker;
    walker.begin_frame(&builder.half(), lines);
    ref::ActiveList active;
    active.begin(&expected_list, lines);
    for (int j = 0; j < lines / 2; ++j) {
        std::vector<model::Span> spans;
        std::vector<int32_t> records;
        model::WalkCounts counts;
        walker.walk_pair(j, spans, &records, &counts);
        std::vector<ref::Emitted> expected;
        ref::Work work;
        active.pair(j, expected, &work);
        std::string at = context + " pair " + std::to_string(j);
        CHECK_EQ_AT(counts.carry, work.carry, at + " carry list");
        CHECK_EQ_AT(counts.first_line, work.first, at + " first-line list");
        CHECK_EQ_AT(counts.loaded, work.loaded, at + " records loaded");
        CHECK_EQ_AT(counts.refused, work.refused, at + " records refused");
        CHECK_EQ_AT(counts.union_entries, work.united, at + " union list");
        CHECK_EQ_AT(spans.size(), expected.size(), at);
        CHECK_EQ_AT(records.size(), spans.size(), at);
        for (size_t k = 0; k < spans.size() && k < expected.size(); ++k) {
            compare_span(spans[k], expected[k].span, at + " span " + std::to_string(k));
            if (k < records.size())
                CHECK_EQ_AT(records[k], expected[k].record, at + " span " + std::to_string(k));
        }
    }
    CHECK_EQ_AT(walker.range_overflow(), active.overflow, context);
    if (active.overflow)
        CHECK_EQ_AT(walker.range_line(), active.first_line, context);
    overflow = walker.range_overflow();
    range_line = walker.range_line();
}

} // namespace

// Fill convention

MTEST(group, fill_top_left_rule)
{
    // Edges through pixel centres: left (x 10) and top (line 5) are in, right (x 20) and bottom (line 9) out
    std::vector<int> count(800 * 480, 0);
    int stored = 0;
    Corner a{168, 88}, b{328, 88}, c{328, 152}, d{168, 152};
    cover_triangle(a, b, c, 480, count, stored);
    cover_triangle(a, c, d, 480, count, stored);
    CHECK_EQ(stored, 2);
    int wrong = 0;
    for (int y = 0; y < 480; ++y)
        for (int x = 0; x < 800; ++x) {
            int expected = (x >= 10 && x < 20 && y >= 5 && y < 9) ? 1 : 0;
            if (count[y * 800 + x] != expected)
                ++wrong;
        }
    CHECK_EQ(wrong, 0);

    // One subpixel less includes nothing more, one more excludes the centre
    std::vector<int> shifted(800 * 480, 0);
    Corner e{169, 89}, f{327, 89}, g{327, 151}, h{169, 151};
    cover_triangle(e, f, g, 480, shifted, stored);
    cover_triangle(e, g, h, 480, shifted, stored);
    wrong = 0;
    for (int y = 0; y < 480; ++y)
        for (int x = 0; x < 800; ++x) {
            int expected = (x >= 11 && x < 20 && y >= 6 && y < 9) ? 1 : 0;
            if (shifted[y * 800 + x] != expected)
                ++wrong;
        }
    CHECK_EQ(wrong, 0);
}

MTEST(group, fill_shared_edges)
{
    std::mt19937_64 random(21);
    for (int trial = 0; trial < 60; ++trial) {
        int64_t x0 = static_cast<int64_t>(random() % 4000) - 400;
        int64_t y0 = static_cast<int64_t>(random() % 3000) - 300;
        int64_t x1 = x0 + 1000 + static_cast<int64_t>(random() % 9000);
        int64_t y1 = y0 + 800 + static_cast<int64_t>(random() % 5000);
        int columns = 2 + static_cast<int>(random() % 12);
        int rows = 2 + static_cast<int>(random() % 10);
        check_tiling(random, x0, y0, x1, y1, columns, rows, "mesh " + std::to_string(trial));
    }

    // Slivers: many thin cells
    check_tiling(random, 37, 53, 12790, 7660, 64, 40, "fine mesh");
    check_tiling(random, -500, -500, 13300, 8200, 30, 3, "mesh past every screen edge");
}

// Spans

MTEST(group, span_hand)
{
    // The triangle of geometry/setup_hand: long edge on the right. Line 40 uses AB:
    // x_first 175, x_end 185. Line 200 uses BC: x_first 100, x_end 139, and
    // P_start = P_A 2^16 + (((16 * 100 + 8 - 3000) dPdx + (16 * 200 + 8 - 500) dPdy) >> 4).
    model::ScreenVertex vertices[3];
    const int64_t values[3][6] = {
        {1000, 2000, 300000, 64, -32, 100}, {3000, 500, 250000, 960, 16, 200}, {2000, 4000, 200000, 480, 800, 50}};
    for (int k = 0; k < 3; ++k) {
        vertices[k].sx = static_cast<int32_t>(values[k][0]);
        vertices[k].sy = static_cast<int32_t>(values[k][1]);
        vertices[k].q = static_cast<uint32_t>(values[k][2]);
        vertices[k].u = static_cast<int32_t>(values[k][3]);
        vertices[k].v = static_cast<int32_t>(values[k][4]);
        vertices[k].i = static_cast<int32_t>(values[k][5]);
    }
    model::Record record;
    model::setup_triangle(vertices, model::TextureState(), model::MaterialState(), 5, 480, record);
    model::Span span;
    CHECK(model::make_span(record, 40, span), "line 40 has a span");
    CHECK_EQ(span.y, 40u);
    CHECK_EQ(span.x_first, 175u);
    CHECK_EQ(span.x_end, 185u);
    CHECK(model::make_span(record, 200, span), "line 200 has a span");
    CHECK_EQ(span.x_first, 100u);
    CHECK_EQ(span.x_end, 139u);
    CHECK_EQ(span.id, 5u);
    CHECK_EQ(span.ps, 5u);
    CHECK_EQ(span.Q_start, 502096318912);
    CHECK_EQ(span.U_start, 2111748695);
    CHECK_EQ(span.V_start, 2977369636);
    CHECK_EQ(span.I_start, 4580313);
    CHECK_EQ(span.dQdx, -1525201454);
    CHECK_EQ(span.dIdx, 23832);
}

MTEST(group, spans_random)
{
    std::mt19937_64 random(22);
    int spans = 0, empty = 0;
    for (int n = 0; n < 30000; ++n) {
        ref::Screen screens[3];
        model::ScreenVertex vertices[3];
        for (int k = 0; k < 3; ++k) {
            screens[k].sx = static_cast<int64_t>(random() % 20000) - 3600;
            screens[k].sy = static_cast<int64_t>(random() % 9000) - 600;
            if (n % 13 == 0)
                screens[k].sx = static_cast<int64_t>(random() % 262144) - 131072;
            if (n % 17 == 0)
                screens[k].sy = static_cast<int64_t>(random() % 262144) - 131072;
            screens[k].q = 128 + static_cast<int64_t>(random() % ((1 << 24) - 128));
            if (n & 1)
                screens[k].q >>= random() % 12;
            screens[k].q = screens[k].q < 128 ? 128 : screens[k].q;
            screens[k].u = static_cast<int64_t>(random() % 65536) - 32768;
            screens[k].v = static_cast<int64_t>(random() % 65536) - 32768;
            screens[k].i = random() % 256;
            vertices[k] = to_model(screens[k]);
        }
        ref::State state;
        state.format = random() % 4;
        state.clamp_u = random() & 1;
        state.width_code = random() % 8;
        state.palette_bank = random() % 16;
        state.alpha_test = random() & 1;
        state.base = random() & 0x7FFFF;
        state.fog = random() & 1;
        ref::Record expected_record;
        if (ref::setup(screens, state, n % 2048, 480, expected_record) != ref::kept)
            continue;
        model::Record record;
        model::setup_triangle(vertices, texture_of(state), material_of(state), n % 2048, 480, record);
        for (int y = static_cast<int>(expected_record.y_start); y < expected_record.y_end; ++y) {
            ref::Span expected;
            model::Span actual;
            bool has = ref::make_span(expected_record, y, expected);
            bool model_has = model::make_span(record, y, actual);
            std::string context = "triangle " + std::to_string(n) + " line " + std::to_string(y);
            CHECK_EQ_AT(model_has, has, context);
            if (has && model_has)
                compare_span(actual, expected, context);
            (has ? spans : empty)++;
        }
    }
    note("spans " + std::to_string(spans) + ", empty lines " + std::to_string(empty));
    CHECK(spans > 100000 && empty > 100, "both kinds of line seen");
}

MTEST(group, span_packing)
{
    std::mt19937_64 random(23);
    for (int n = 0; n < 20000; ++n) {
        ref::Span span;
        span.y = random() % 480;
        span.x_first = random() % 800;
        span.x_end = span.x_first + 1 + random() % (800 - span.x_first);
        span.id = random() % 2048;
        span.toon = random() & 1;
        span.fog = random() & 1;
        span.edge_index = random() % 4;
        span.alpha_test = random() & 1;
        span.format = random() % 4;
        span.clamp_u = random() & 1;
        span.clamp_v = random() & 1;
        span.width_code = random() % 8;
        span.height_code = random() % 8;
        span.palette_bank = random() % 16;
        span.base = random() & 0x7FFFF;
        span.ps = random() % 24;
        for (int p = 0; p < 4; ++p) {
            span.start[p] = ref::sign_extend(random(), 48);
            span.ddx[p] = ref::sign_extend(random(), 44);
        }
        model::BitVector bits = model::pack_span(to_model(span));
        std::string context = "span " + std::to_string(n);
        CHECK_EQ_AT(bits.width(), 452, context);
        CHECK_EQ_AT(bits.hex(), ref::pack_span(span).hex(), context);
        compare_span(model::unpack_span(bits), span, context + " unpacked");
    }
}

// Active list

MTEST(group, active_limit_odd_line_eviction)
{
    // Records 1 to 128 start on line 10 and end on line 40. Record 0 starts on line 21, so
    // it is merged there and record 128, the highest index, is evicted. Record 128 keeps its
    // span on line 20 of pair 10 and never returns. The range line is 21.
    std::vector<uint32_t> list;
    add_flat_view(list);
    std::vector<uint32_t> late = flat_triangle(object_y(336), object_y(648), -1200, 1400);
    list.insert(list.end(), late.begin(), late.end());
    add_triangle(list, 0, 1, 2);
    for (int n = 1; n <= 128; ++n) {
        std::vector<uint32_t> triangle = flat_triangle(object_y(160), object_y(648), -2000 + 3 * n, 2000 - 2 * n);
        list.insert(list.end(), triangle.begin(), triangle.end());
        add_triangle(list, 3 * n, 3 * n + 1, 3 * n + 2);
    }
    model::ListBuilder builder = build(list, 480);
    const model::ListHalf &half = builder.half();
    CHECK_EQ(half.records.size(), 129u);
    if (half.records.size() != 129)
        return;
    CHECK_EQ(half.records[0].y_start, 21);
    CHECK_EQ(half.records[1].y_start, 10);
    CHECK_EQ(half.records[128].y_end, 40);

    model::Walker walker;
    walker.begin_frame(&half, 480);
    for (int j = 0; j < 240; ++j) {
        std::vector<model::Span> spans;
        std::vector<int32_t> records;
        walker.walk_pair(j, spans, &records);
        std::string at = "pair " + std::to_string(j);
        if (j == 10) {
            // Emission: record 0 line 21, records 1..127 lines 20 and 21, record 128 line 20
            CHECK_EQ_AT(records.size(), 1u + 127u * 2u + 1u, at);
            if (records.size() == 256) {
                CHECK_EQ_AT(records[0], 0, at);
                CHECK_EQ_AT(spans[0].y, 21u, at);
                CHECK_EQ_AT(records[1], 1, at);
                CHECK_EQ_AT(spans[1].y, 20u, at);
                CHECK_EQ_AT(records[2], 1, at);
                CHECK_EQ_AT(spans[2].y, 21u, at);
                CHECK_EQ_AT(records[255], 128, at);
                CHECK_EQ_AT(spans[255].y, 20u, at);
            }
        }
        if (j > 10 && j < 20) {
            bool evicted_seen = false;
            for (int32_t r : records)
                evicted_seen = evicted_seen || r == 128;
            CHECK(!evicted_seen, at + ": evicted record 128 stays dropped");
            CHECK_EQ_AT(records.size(), 256u, at);
        }
    }
    CHECK_EQ(walker.range_overflow(), true);
    CHECK_EQ(walker.range_line(), 21);

    bool overflow;
    int line;
    compare_walk(list, 480, "reference walk", overflow, line);
}

MTEST(group, active_limit_even_line_and_refusal)
{
    // Record 0 arrives on line 20, the first line of pair 10, so record 128 has no span there
    std::vector<uint32_t> list;
    add_flat_view(list);
    std::vector<uint32_t> late = flat_triangle(object_y(320), object_y(648), -1200, 1400);
    list.insert(list.end(), late.begin(), late.end());
    add_triangle(list, 0, 1, 2);
    for (int n = 1; n <= 128; ++n) {
        std::vector<uint32_t> triangle = flat_triangle(object_y(160), object_y(648), -2000 + 3 * n, 2000 - 2 * n);
        list.insert(list.end(), triangle.begin(), triangle.end());
        add_triangle(list, 3 * n, 3 * n + 1, 3 * n + 2);
    }
    model::ListBuilder builder = build(list, 480);
    model::Walker walker;
    walker.begin_frame(&builder.half(), 480);
    for (int j = 0; j <= 10; ++j) {
        std::vector<model::Span> spans;
        std::vector<int32_t> records;
        walker.walk_pair(j, spans, &records);
        if (j == 10) {
            CHECK_EQ(records.size(), 256u);
            bool seen = false;
            for (int32_t r : records)
                seen = seen || r == 128;
            CHECK(!seen, "record 128 dropped on line 20 emits nothing in pair 10");
        }
    }
    CHECK_EQ(walker.range_line(), 20);

    // A bucket of 130 records on one line refuses the two highest
    std::vector<uint32_t> crowd;
    add_flat_view(crowd);
    for (int n = 0; n < 130; ++n) {
        std::vector<uint32_t> triangle = flat_triangle(object_y(160), object_y(400), -2000 + 3 * n, 2000 - 2 * n);
        crowd.insert(crowd.end(), triangle.begin(), triangle.end());
        add_triangle(crowd, 3 * n, 3 * n + 1, 3 * n + 2);
    }
    model::ListBuilder crowd_builder = build(crowd, 480);
    model::Walker crowd_walker;
    crowd_walker.begin_frame(&crowd_builder.half(), 480);
    for (int j = 0; j <= 5; ++j) {
        std::vector<model::Span> spans;
        std::vector<int32_t> records;
        crowd_walker.walk_pair(j, spans, &records);
        if (j == 5) {
            CHECK_EQ(records.size(), 256u);
            int32_t highest = -1;
            for (int32_t r : records)
                highest = std::max(highest, r);
            CHECK_EQ(highest, 127);
        }
    }
    CHECK_EQ(crowd_walker.range_line(), 10);

    bool overflow;
    int line;
    compare_walk(list, 480, "late record on line 20", overflow, line);
    compare_walk(crowd, 480, "bucket of 130", overflow, line);
}

MTEST(group, active_list_random)
{
    std::mt19937_64 random(24);
    int overflows = 0;
    for (int trial = 0; trial < 30; ++trial) {
        int lines = (trial % 3 == 0) ? 480 : 48;
        std::vector<uint32_t> list;
        add_flat_view(list);
        int triangles = 100 + static_cast<int>(random() % 500);
        for (int n = 0; n < triangles; ++n) {
            int top = static_cast<int>(random() % (16 * lines + 200)) - 100;
            int height = 8 + static_cast<int>(random() % (trial % 2 ? 200 : 3000));
            int x = static_cast<int>(random() % 16000) - 8000;
            int width = 20 + static_cast<int>(random() % 6000);
            add_vertex(list, x, object_y(top), 0);
            add_vertex(list, x + width, object_y(top + static_cast<int>(random() % 40)), 0);
            add_vertex(list, x + static_cast<int>(random() % 2000) - 1000, object_y(top + height), 0);
            if (random() & 1)
                add_triangle(list, 3 * n, 3 * n + 1, 3 * n + 2);
            else
                add_triangle(list, 3 * n, 3 * n + 2, 3 * n + 1);
        }
        bool overflow;
        int line;
        compare_walk(list, lines, "list " + std::to_string(trial), overflow, line);
        overflows += overflow;
    }
    note("lists with a range overflow: " + std::to_string(overflows) + " of 30");
    CHECK(overflows >= 5, "enough lists overflow");
}

} // namespace mtest

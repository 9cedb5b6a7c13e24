// Geometry tests

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "geometry";

ref::State random_state(std::mt19937_64 &random)
{
    std::uniform_int_distribution<int> element(-32768, 32767);
    std::uniform_int_distribution<int> small(-8192, 8192);
    std::uniform_int_distribution<int32_t> shift(-3000000, 3000000);
    std::uniform_int_distribution<int> byte(0, 255);
    ref::State state;
    bool wide_matrix = random() & 1;
    for (int r = 0; r < 3; ++r)
        for (int c = 0; c < 3; ++c)
            state.m[r][c] = wide_matrix ? element(random) : small(random);
    for (int r = 0; r < 3; ++r)
        state.t[r] = (random() % 8 == 0) ? static_cast<int32_t>(random()) : shift(random);
    state.ambient = byte(random);
    state.diffuse = byte(random);
    for (int r = 0; r < 3; ++r)
        state.light[r] = element(random);
    return state;
}

std::vector<uint32_t> state_words(const ref::State &state)
{
    std::vector<uint32_t> words;
    int m[3][3];
    int32_t t[3];
    for (int r = 0; r < 3; ++r) {
        for (int c = 0; c < 3; ++c)
            m[r][c] = static_cast<int>(state.m[r][c]);
        t[r] = static_cast<int32_t>(state.t[r]);
    }
    add_matrix(words, m, t);
    uint32_t ambient = static_cast<uint32_t>(state.ambient);
    uint32_t diffuse = static_cast<uint32_t>(state.diffuse);
    uint32_t lx = static_cast<uint32_t>(state.light[0]) & 0xFFFF;
    uint32_t ly = static_cast<uint32_t>(state.light[1]) & 0xFFFF;
    words.push_back((0x03u << 24) | (ambient << 8) | diffuse);
    words.push_back((ly << 16) | lx);
    words.push_back(static_cast<uint32_t>(state.light[2]) & 0xFFFF);
    return words;
}

model::ListState model_state(const std::vector<uint32_t> &words)
{
    model::ListState state;
    size_t at = 0;
    while (at < words.size()) {
        model::apply_state_record(state, &words[at]);
        at += ref::record_length(words[at] >> 24);
    }
    return state;
}

ref::Screen random_screen(std::mt19937_64 &random)
{
    ref::Screen screen;
    int kind = random() % 4;
    if (kind == 0) {
        screen.sx = static_cast<int64_t>(random() % 262144) - 131072;
        screen.sy = static_cast<int64_t>(random() % 262144) - 131072;
    } else {
        screen.sx = static_cast<int64_t>(random() % 16000) - 1600;
        screen.sy = static_cast<int64_t>(random() % 9000) - 600;
    }
    screen.q = 128 + static_cast<int64_t>(random() % ((1 << 24) - 128));
    if (random() & 1)
        screen.q >>= random() % 16;
    if (screen.q < 128)
        screen.q = 128;
    screen.u = static_cast<int64_t>(random() % 65536) - 32768;
    screen.v = static_cast<int64_t>(random() % 65536) - 32768;
    screen.i = random() % 256;
    return screen;
}

} // namespace

// State records

MTEST(group, state_records)
{
    model::ListState fresh;
    CHECK_EQ(fresh.focal, 400u);
    CHECK_EQ(fresh.m[0][0], 4096);
    CHECK_EQ(fresh.m[1][1], 4096);
    CHECK_EQ(fresh.m[2][2], 4096);
    CHECK_EQ(fresh.m[0][1], 0);
    CHECK_EQ(fresh.ambient, 255u);
    CHECK_EQ(fresh.diffuse, 0u);
    CHECK_EQ(fresh.texture.format, 0u);
    CHECK_EQ(fresh.material.cull_back, 0u);

    // Decode every field of every state record
    const uint32_t view[] = {0x0100ABCDu};
    const uint32_t matrix[] = {0x02000000u, 0x8001FFFFu, 0x12347FFFu, 0xC0004000u, 0x00010002u,
                               0xFFFF8000u, 0xFFFFFFF0u, 0x00000010u, 0x80000000u};
    const uint32_t light[] = {0x0300C864u, 0xE0002000u, 0x00FFC000u};
    const uint32_t texture[] = {0x05FFFFFFu, 0xFFFFFFFFu};
    const uint32_t texture2[] = {0x05000000u | (2 << 0) | (1 << 3) | (5 << 4) | (3 << 7) | (9 << 10), 0x00012345u};
    const uint32_t material[] = {0x06000000u | 1 | (0 << 1) | (2 << 2) | (1 << 4) | (0 << 5)};
    model::ListState state;
    model::apply_state_record(state, view);
    model::apply_state_record(state, matrix);
    model::apply_state_record(state, light);
    CHECK_EQ(state.focal, 0xABCDu);
    CHECK_EQ(state.m[0][0], -1);
    CHECK_EQ(state.m[0][1], -32767);
    CHECK_EQ(state.m[0][2], 32767);
    CHECK_EQ(state.m[1][0], 0x1234);
    CHECK_EQ(state.m[1][1], 16384);
    CHECK_EQ(state.m[1][2], -16384);
    CHECK_EQ(state.m[2][0], 2);
    CHECK_EQ(state.m[2][1], 1);
    CHECK_EQ(state.m[2][2], -32768);
    CHECK_EQ(state.t[0], -16);
    CHECK_EQ(state.t[1], 16);
    CHECK_EQ(state.t[2], INT32_MIN);
    CHECK_EQ(state.ambient, 0xC8u);
    CHECK_EQ(state.diffuse, 0x64u);
    CHECK_EQ(state.light[0], 0x2000);
    CHECK_EQ(state.light[1], -8192);
    CHECK_EQ(state.light[2], -16384);
    model::apply_state_record(state, texture);
    CHECK_EQ(state.texture.format, 3u);
    CHECK_EQ(state.texture.clamp_u, 1u);
    CHECK_EQ(state.texture.clamp_v, 1u);
    CHECK_EQ(state.texture.width_code, 7u);
    CHECK_EQ(state.texture.height_code, 7u);
    CHECK_EQ(state.texture.palette_bank, 15u);
    CHECK_EQ(state.texture.alpha_test, 1u);
    CHECK_EQ(state.texture.base, 0x7FFFFu);
    model::apply_state_record(state, texture2);
    CHECK_EQ(state.texture.format, 2u);
    CHECK_EQ(state.texture.clamp_u, 0u);
    CHECK_EQ(state.texture.clamp_v, 1u);
    CHECK_EQ(state.texture.width_code, 5u);
    CHECK_EQ(state.texture.height_code, 3u);
    CHECK_EQ(state.texture.palette_bank, 9u);
    CHECK_EQ(state.texture.alpha_test, 0u);
    CHECK_EQ(state.texture.base, 0x12345u);
    model::apply_state_record(state, material);
    CHECK_EQ(state.material.toon, 1u);
    CHECK_EQ(state.material.fog, 0u);
    CHECK_EQ(state.material.edge_index, 2u);
    CHECK_EQ(state.material.cull_back, 1u);
    CHECK_EQ(state.material.cull_front, 0u);
}

// Transform and lighting

MTEST(group, transform_hand)
{
    // Rows (2048, 4096, 0), (0, 4096, -2048), (1024, 0, 4096), t = (100, -200, 5000).
    // Vertex (1001, -300, 51): acc = (821248, -1333248, 1233920), acc >> 12 = (200, -326, 301)
    // with 1333248 / 4096 = 325.5 rounding down, so p = (300, -526, 5301).
    // Normal (127, 0, -64): n = (260096 >> 12, 131072 >> 12, -132096 >> 12) = (63, 32, -33).
    // Light (8192, -4096, -16384): dot = 925696, ambient 40, diffuse 200:
    // I = 40 + (200 * 925696 >> 21) = 40 + 88 = 128.
    const int m[3][3] = {{2048, 4096, 0}, {0, 4096, -2048}, {1024, 0, 4096}};
    const int32_t t[3] = {100, -200, 5000};
    std::vector<uint32_t> words;
    add_matrix(words, m, t);
    words.push_back((0x03u << 24) | (40u << 8) | 200u);
    words.push_back((static_cast<uint32_t>(-4096 & 0xFFFF) << 16) | 8192u);
    words.push_back(static_cast<uint32_t>(-16384 & 0xFFFF));
    model::ListState state = model_state(words);
    std::vector<uint32_t> vertex;
    add_vertex(vertex, 1001, -300, 51, -5, 1234, 127, 0, -64);
    model::ViewVertex view = model::transform_vertex(state, vertex.data());
    CHECK_EQ(view.xv, 300);
    CHECK_EQ(view.yv, -526);
    CHECK_EQ(view.zv, 5301);
    CHECK_EQ(view.u, -5);
    CHECK_EQ(view.v, 1234);
    CHECK_EQ(view.i, 128);

    // Same vertex through the argument form
    model::ViewVertex direct = model::transform_vertex(state, 1001, -300, 51, 127, 0, -64, -5, 1234);
    CHECK_EQ(direct.xv, 300);
    CHECK_EQ(direct.i, 128);
}

MTEST(group, transform_clamps)
{
    // Translation past the s24 range clamps to +-(2^23 - 1)
    const int identity[3][3] = {{4096, 0, 0}, {0, 4096, 0}, {0, 0, 4096}};
    const int32_t far[3] = {INT32_MIN, 8388607, INT32_MAX};
    std::vector<uint32_t> words;
    add_matrix(words, identity, far);

    // Ambient 100, diffuse 255, normal 127 on x, light 32767 on x: dot = 4161409 > 2^21,
    // so d = 2^21, I = min(255, 100 + 255) = 255
    words.push_back((0x03u << 24) | (100u << 8) | 255u);
    words.push_back(32767u);
    words.push_back(0u);
    model::ListState state = model_state(words);
    model::ViewVertex view = model::transform_vertex(state, 5, 5, 5, 127, 0, 0, 0, 0);
    CHECK_EQ(view.xv, -8388607);
    CHECK_EQ(view.yv, 8388607);
    CHECK_EQ(view.zv, 8388607);
    CHECK_EQ(view.i, 255);

    // A light from behind gives a negative dot, so d = 0 and I = ambient
    model::ViewVertex back = model::transform_vertex(state, 0, 0, 0, -127, 0, 0, 0, 0);
    CHECK_EQ(back.i, 100);

    // Diffuse alone at d = 2^20 gives 255 * 2^20 >> 21 = 127
    std::vector<uint32_t> half_light;
    half_light.push_back((0x03u << 24) | (0u << 8) | 255u);
    half_light.push_back(16384u);
    half_light.push_back(0u);
    model::ListState lit = model_state(half_light);
    model::ViewVertex half_view = model::transform_vertex(lit, 0, 0, 0, 64, 0, 0, 0, 0);
    CHECK_EQ(half_view.i, 127);
}

MTEST(group, transform_random)
{
    std::mt19937_64 random(11);
    std::uniform_int_distribution<int> coordinate(-32768, 32767);
    std::uniform_int_distribution<int> normal(-128, 127);
    for (int n = 0; n < 4000; ++n) {
        ref::State expected_state = random_state(random);
        std::vector<uint32_t> words = state_words(expected_state);
        model::ListState state = model_state(words);
        for (int k = 0; k < 25; ++k) {
            std::vector<uint32_t> vertex;
            add_vertex(vertex, coordinate(random), coordinate(random), coordinate(random), coordinate(random),
                       coordinate(random), normal(random), normal(random), normal(random));
            compare_view(model::transform_vertex(state, vertex.data()),
                         ref::transform_words(expected_state, vertex.data()),
                         "state " + std::to_string(n) + " vertex " + std::to_string(k));
        }
    }
}

// Near clipping

MTEST(group, clip_hand)
{
    // v1 is behind the near plane. Crossing v0 to v1: t = floor(1000 * 2^16 / 1064) = 61593,
    // xv = 1000 + (-1600 * 61593 >> 16) = -504. Crossing v2 to v1: t = floor(1936 * 2^16 / 2000) = 63438.
    ref::View in[3];
    in[0] = ref::View{1000, 500, 1064, 160, 320, 200};
    in[1] = ref::View{-600, 200, 0, -48, 16, 40};
    in[2] = ref::View{200, -900, 2000, 800, -160, 255};
    model::ViewVertex model_in[3] = {to_model(in[0]), to_model(in[1]), to_model(in[2])};
    model::ViewVertex out[4];
    int count = model::clip_triangle(model_in, out);
    CHECK_EQ(count, 4);
    if (count == 4) {
        compare_view(out[0], in[0], "w0");
        compare_view(out[1], ref::View{-504, 218, 64, -36, 34, 49}, "w1");
        compare_view(out[2], ref::View{-575, 164, 64, -21, 10, 46}, "w2");
        compare_view(out[3], in[2], "w3");
    }

    // v1 and v2 behind: the crossing toward v2 has t = floor(1000 * 2^16 / 1564) = 41902
    in[2].zv = -500;
    model_in[2] = to_model(in[2]);
    count = model::clip_triangle(model_in, out);
    CHECK_EQ(count, 3);
    if (count == 3) {
        compare_view(out[0], in[0], "w0");
        compare_view(out[1], ref::View{-504, 218, 64, -36, 34, 49}, "w1");
        compare_view(out[2], ref::View{488, -396, 64, 569, 13, 235}, "w2");
    }

    // Every vertex behind drops the triangle, zv = 64 is inside
    in[0].zv = 63;
    model_in[0] = to_model(in[0]);
    CHECK_EQ(model::clip_triangle(model_in, out), 0);
    for (auto &vertex : in)
        vertex.zv = 64;
    for (int k = 0; k < 3; ++k)
        model_in[k] = to_model(in[k]);
    count = model::clip_triangle(model_in, out);
    CHECK_EQ(count, 3);
    for (int k = 0; k < count && k < 3; ++k)
        compare_view(out[k], in[k], "unclipped " + std::to_string(k));
}

MTEST(group, clip_random)
{
    std::mt19937_64 random(12);
    for (int n = 0; n < 200000; ++n) {
        ref::View in[3];
        model::ViewVertex model_in[3];
        for (int k = 0; k < 3; ++k) {
            in[k].xv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
            in[k].yv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
            in[k].zv = (random() & 1) ? static_cast<int64_t>(random() % 400) - 200
                                      : static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
            in[k].u = static_cast<int64_t>(random() % 65536) - 32768;
            in[k].v = static_cast<int64_t>(random() % 65536) - 32768;
            in[k].i = random() % 256;
            model_in[k] = to_model(in[k]);
        }
        ref::View expected[4];
        model::ViewVertex actual[4];
        int count = ref::clip(in, expected);
        int model_count = model::clip_triangle(model_in, actual);
        CHECK_EQ_AT(model_count, count, "triangle " + std::to_string(n));
        if (model_count == count)
            for (int k = 0; k < count; ++k)
                compare_view(actual[k], expected[k], "triangle " + std::to_string(n) + " vertex " + std::to_string(k));
    }
}

MTEST(group, clip_split_records)
{
    // A triangle split in two gives two records with the same polygon ID, (w0, w1, w2) first
    std::vector<uint32_t> words;
    add_vertex(words, 100, 50, 1064 - 16384, 160, 320);
    add_vertex(words, -60, 20, -16384, -48, 16);
    add_vertex(words, 20, -90, 2000 - 16384, 800, -160);
    std::vector<uint32_t> list;
    add_flat_view(list);
    list.insert(list.end(), words.begin(), words.end());
    add_material(list, 0, 0, 0, 0, 0, 5);
    add_triangle(list, 0, 1, 2);
    add_material(list, 0, 0, 0, 0, 0, 1300);
    add_triangle(list, 0, 1, 2);

    ref::List expected;
    CHECK(ref::build_list(list, 480, expected), "reference list builds");
    model::ListBuilder builder;
    builder.start(0, 480);
    for (uint32_t word : list)
        CHECK_EQ(static_cast<int>(builder.feed(word)), static_cast<int>(model::ParseError::none));
    CHECK_EQ(static_cast<int>(builder.finish()), static_cast<int>(model::ParseError::none));
    const model::ListHalf &half = builder.half();
    CHECK(expected.records.size() == 4, "both halves of both triangles are kept");
    CHECK_EQ(half.records.size(), expected.records.size());
    for (size_t r = 0; r < half.records.size() && r < expected.records.size(); ++r)
        compare_record(half.records[r], expected.records[r], "record " + std::to_string(r));
    if (half.records.size() == 4) {
        CHECK_EQ(half.records[0].id, 5u);
        CHECK_EQ(half.records[1].id, 5u);
        CHECK_EQ(half.records[2].id, 1300u);
        CHECK_EQ(half.records[3].id, 1300u);
    }
    CHECK_EQ(builder.triangles(), 2u);
}

// Projection

MTEST(group, project_hand)
{
    struct Case {
        int32_t xv, yv, zv;
        uint32_t focal;
        int64_t q, sx, sy;
    };
    // q = floor((2^30 - 1) / zv), sx = 6400 + (xv F q >> 26), sy = 3840 - (yv F q >> 26).
    // (300, -525, 5300, 400): q = 202592, sx = 6400 + 362 = 6762, sy = 3840 + 634 = 4474.
    // (-1234, 777, 64, 400): q = 2^24 - 1, sx = 6400 - 123400 = -117000, sy = 3840 - 77699 = -73859.
    // (2^23 - 1, -(2^23 - 1), 64, 65535): both clamp to 2^17 - 1.
    // (-20000, 20000, 2^23 - 1, 400): q = 128, sx = 6400 - 16 = 6384, sy = 3840 - 15 = 3825.
    const Case cases[] = {
        {300, -525, 5300, 400, 202592, 6762, 4474},
        {-1234, 777, 64, 400, 16777215, -117000, -73859},
        {8388607, -8388607, 64, 65535, 16777215, 131071, 131071},
        {-8388607, 8388607, 64, 65535, 16777215, -131072, -131072},
        {-20000, 20000, 8388607, 400, 128, 6384, 3825},
    };
    for (const Case &row : cases) {
        model::ViewVertex view;
        view.xv = row.xv;
        view.yv = row.yv;
        view.zv = row.zv;
        view.u = 77;
        view.v = -88;
        view.i = 99;
        model::ScreenVertex screen = model::project_vertex(view, row.focal);
        std::string context = "zv " + std::to_string(row.zv);
        CHECK_EQ_AT(screen.q, row.q, context);
        CHECK_EQ_AT(screen.sx, row.sx, context);
        CHECK_EQ_AT(screen.sy, row.sy, context);
        CHECK_EQ_AT(screen.u, 77, context);
        CHECK_EQ_AT(screen.v, -88, context);
        CHECK_EQ_AT(screen.i, 99, context);
    }
}

MTEST(group, project_random)
{
    std::mt19937_64 random(13);
    for (int n = 0; n < 300000; ++n) {
        ref::View view;
        view.zv = 64 + static_cast<int64_t>(random() % ((1 << 23) - 64));
        if (random() & 1)
            view.zv = 64 + (view.zv >> (random() % 17));
        view.xv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
        view.yv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
        if (random() & 1) {
            view.xv = view.xv % (2 * view.zv + 1);
            view.yv = view.yv % (2 * view.zv + 1);
        }
        view.u = static_cast<int64_t>(random() % 65536) - 32768;
        view.v = static_cast<int64_t>(random() % 65536) - 32768;
        view.i = random() % 256;
        int64_t focal = random() % 65536;
        ref::Screen expected = ref::project(view, focal);
        model::ScreenVertex actual = model::project_vertex(to_model(view), static_cast<uint32_t>(focal));
        std::string context = "vertex " + std::to_string(n);
        CHECK_EQ_AT(actual.q, expected.q, context);
        CHECK_EQ_AT(actual.sx, expected.sx, context);
        CHECK_EQ_AT(actual.sy, expected.sy, context);
        CHECK_EQ_AT(actual.u, expected.u, context);
        CHECK_EQ_AT(actual.v, expected.v, context);
        CHECK_EQ_AT(actual.i, expected.i, context);
    }
}

// Culling

MTEST(group, cull_cases)
{
    struct Case {
        const char *name;
        int x0, y0, x1, y1, x2, y2;
        int cull_back, cull_front;
        model::SetupResult result;
    };
    // Screen y grows downward, so (0,0) (1600,0) (0,1600) is clockwise with area 1600 * 1600 > 0
    const Case cases[] = {
        {"front kept", 160, 160, 1760, 160, 160, 1760, 1, 0, model::SetupResult::stored},
        {"front culled", 160, 160, 1760, 160, 160, 1760, 0, 1, model::SetupResult::front_face},
        {"back kept", 160, 160, 160, 1760, 1760, 160, 0, 1, model::SetupResult::stored},
        {"back culled", 160, 160, 160, 1760, 1760, 160, 1, 0, model::SetupResult::back_face},
        {"zero area", 160, 160, 960, 960, 1760, 1760, 0, 0, model::SetupResult::zero_area},
        {"all left", -3000, 160, -1, 160, -1, 1760, 0, 0, model::SetupResult::left_of_screen},
        {"touches x 0", -3000, 160, 0, 160, -1, 1760, 0, 0, model::SetupResult::stored},
        {"all right", 12800, 160, 20000, 160, 12800, 1760, 0, 0, model::SetupResult::right_of_screen},
        {"touches x 12799", 12799, 160, 20000, 160, 12800, 1760, 0, 0, model::SetupResult::stored},
        {"between centres", 100, 9, 900, 12, 300, 24, 0, 0, model::SetupResult::no_line},
        {"one centre", 100, 8, 900, 12, 300, 24, 0, 0, model::SetupResult::stored},
        {"above screen", 100, -900, 900, -800, 300, -9, 0, 0, model::SetupResult::no_line},
        {"below screen", 100, 7673, 900, 7700, 300, 9000, 0, 0, model::SetupResult::no_line},
        {"last line", 100, 7670, 900, 7700, 300, 9000, 0, 0, model::SetupResult::stored},
    };
    model::TextureState texture;
    for (const Case &row : cases) {
        model::ScreenVertex vertices[3];
        int xy[3][2] = {{row.x0, row.y0}, {row.x1, row.y1}, {row.x2, row.y2}};
        for (int k = 0; k < 3; ++k) {
            vertices[k].sx = xy[k][0];
            vertices[k].sy = xy[k][1];
            vertices[k].q = 4096;
        }
        model::MaterialState material;
        material.cull_back = row.cull_back;
        material.cull_front = row.cull_front;
        model::Record record;
        model::SetupResult result = model::setup_triangle(vertices, texture, material, 0, 480, record);
        CHECK_EQ_AT(static_cast<int>(result), static_cast<int>(row.result), row.name);
    }
}

// Setup

MTEST(group, setup_hand)
{
    // Vertices in their own order: (1000, 2000), (3000, 500), (2000, 4000) with q 300000,
    // 250000, 200000. The cull area is +5,500,000. Sorted A = v1, B = v0, C = v2, so the
    // setup area is -5,500,000, e = 23, ra = floor(2^54 / 5500000) = 3275345183 and the long
    // edge is on the right. Lines 31, 125, 250. ps = lzc24(300000) = 5, so Q_A = 250000 << 5.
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
    model::TextureState texture;
    texture.format = 2;
    texture.base = 0x4321;
    texture.width_code = 4;
    texture.palette_bank = 6;
    model::MaterialState material;
    material.fog = 1;
    material.edge_index = 3;
    model::Record record;
    CHECK_EQ(static_cast<int>(model::setup_triangle(vertices, texture, material, 77, 480, record)),
             static_cast<int>(model::SetupResult::stored));
    CHECK_EQ(record.id, 77u);
    CHECK_EQ(record.fog, 1u);
    CHECK_EQ(record.edge_index, 3u);
    CHECK_EQ(record.format, 2u);
    CHECK_EQ(record.base, 0x4321u);
    CHECK_EQ(record.width_code, 4u);
    CHECK_EQ(record.palette_bank, 6u);
    CHECK_EQ(record.ps, 5u);
    CHECK_EQ(record.y_start, 31);
    CHECK_EQ(record.y_mid, 125);
    CHECK_EQ(record.y_end, 250);
    CHECK_EQ(record.long_left, 0u);
    CHECK_EQ(record.xA, 3000);
    CHECK_EQ(record.yA, 500);
    CHECK_EQ(record.Q_A, 8000000u);
    CHECK_EQ(record.U_A, 117187);
    CHECK_EQ(record.V_A, 1953);
    CHECK_EQ(record.I_A, 200u);
    CHECK_EQ(record.dQdx, -1525201454);
    CHECK_EQ(record.dQdy, -915120872);
    CHECK_EQ(record.dUdx, 51832828);
    CHECK_EQ(record.dUdy, -6255613);
    CHECK_EQ(record.dVdx, 26214686);
    CHECK_EQ(record.dVdy, 30310520);
    CHECK_EQ(record.dIdx, 23832);
    CHECK_EQ(record.dIdy, -38130);

    // step = floor((xD - xT) << 16 / (yD - yT)), X = (xT << 12) + ((16y + 8 - yT) step >> 4)
    CHECK_EQ(record.step_long, -18725);
    CHECK_EQ(record.x_long, 12283318);
    CHECK_EQ(record.step_ab, -87382);
    CHECK_EQ(record.x_ab, 12266154);
    CHECK_EQ(record.step_bc, 32768);
    CHECK_EQ(record.x_bc, 4112384);

    // Same triangle through the reference
    ref::Screen screens[3];
    for (int k = 0; k < 3; ++k)
        screens[k] = ref::Screen{values[k][0], values[k][1], values[k][2], values[k][3], values[k][4], values[k][5]};
    ref::State state;
    state.format = 2;
    state.base = 0x4321;
    state.width_code = 4;
    state.palette_bank = 6;
    state.fog = 1;
    state.edge_index = 3;
    ref::Record expected;
    CHECK_EQ(static_cast<int>(ref::setup(screens, state, 77, 480, expected)), static_cast<int>(ref::kept));
    compare_record(record, expected, "reference");
}

MTEST(group, setup_random)
{
    std::mt19937_64 random(14);
    int stored = 0;
    int verdicts[7] = {};
    for (int n = 0; n < 300000; ++n) {
        ref::Screen screens[3];
        model::ScreenVertex vertices[3];
        for (int k = 0; k < 3; ++k) {
            screens[k] = random_screen(random);
            vertices[k] = to_model(screens[k]);
        }

        // Make some triangles share rows, columns or vertices
        if (n % 7 == 0) {
            screens[1].sy = screens[0].sy;
            vertices[1].sy = vertices[0].sy;
        }
        if (n % 11 == 0) {
            screens[2].sy = screens[1].sy;
            vertices[2].sy = vertices[1].sy;
        }
        ref::State state;
        state.cull_back = (n % 5 == 0);
        state.cull_front = (n % 5 == 1);
        state.format = n % 4;
        state.base = random() & 0x7FFFF;
        state.toon = n & 1;
        state.edge_index = n % 4;
        int lines = (n % 3 == 0) ? 48 : 480;
        ref::Record expected;
        ref::Verdict verdict = ref::setup(screens, state, n % 2048, lines, expected);
        model::Record actual;
        model::SetupResult result =
            model::setup_triangle(vertices, texture_of(state), material_of(state), n % 2048, lines, actual);
        std::string context = "triangle " + std::to_string(n) + " " + ref::verdict_name(verdict);
        CHECK_EQ_AT(static_cast<int>(result), static_cast<int>(verdict), context);
        ++verdicts[verdict];
        if (verdict == ref::kept && result == model::SetupResult::stored) {
            ++stored;
            compare_record(actual, expected, context);
        }
    }
    std::string spread;
    for (int k = 0; k < 7; ++k)
        spread += std::string(" ") + ref::verdict_name(static_cast<ref::Verdict>(k)) + " " +
                  std::to_string(verdicts[k]);
    note("verdicts:" + spread);
    CHECK(stored > 50000, "enough stored triangles");
}

MTEST(group, setup_edge_without_line)
{
    // A short edge with no line has X and step zero. AB here runs from sy 100 to 104,
    // between the centres 88 and 104, so y_start = y_mid = 6.
    model::ScreenVertex vertices[3];
    const int xy[3][2] = {{800, 100}, {1600, 104}, {1200, 600}};
    for (int k = 0; k < 3; ++k) {
        vertices[k].sx = xy[k][0];
        vertices[k].sy = xy[k][1];
        vertices[k].q = 1 << 20;
    }
    model::Record record;
    model::setup_triangle(vertices, model::TextureState(), model::MaterialState(), 0, 480, record);
    CHECK_EQ(record.y_start, 6);
    CHECK_EQ(record.y_mid, 6);
    CHECK_EQ(record.x_ab, 0);
    CHECK_EQ(record.step_ab, 0);
    CHECK(record.step_bc != 0, "BC has lines");

    // A flat bottom leaves BC without a line
    const int flat[3][2] = {{800, 100}, {1600, 600}, {1200, 600}};
    for (int k = 0; k < 3; ++k) {
        vertices[k].sx = flat[k][0];
        vertices[k].sy = flat[k][1];
    }
    model::setup_triangle(vertices, model::TextureState(), model::MaterialState(), 0, 480, record);
    CHECK_EQ(record.y_mid, record.y_end);
    CHECK_EQ(record.x_bc, 0);
    CHECK_EQ(record.step_bc, 0);
}

// Packed vectors

MTEST(group, record_and_vertex_packing)
{
    std::mt19937_64 random(15);
    for (int n = 0; n < 20000; ++n) {
        ref::Screen screens[3];
        model::ScreenVertex vertices[3];
        for (int k = 0; k < 3; ++k) {
            screens[k] = random_screen(random);
            vertices[k] = to_model(screens[k]);
        }
        ref::State state;
        state.format = random() % 4;
        state.clamp_u = random() & 1;
        state.clamp_v = random() & 1;
        state.width_code = random() % 8;
        state.height_code = random() % 8;
        state.palette_bank = random() % 16;
        state.alpha_test = random() & 1;
        state.base = random() & 0x7FFFF;
        state.toon = random() & 1;
        state.fog = random() & 1;
        state.edge_index = random() % 4;
        ref::Record expected;
        if (ref::setup(screens, state, random() % 2048, 480, expected) != ref::kept)
            continue;
        expected.next = random() % 0x2000;
        model::Record actual;
        model::setup_triangle(vertices, texture_of(state), material_of(state), static_cast<uint32_t>(expected.id), 480,
                              actual);
        actual.next = static_cast<uint32_t>(expected.next);
        model::BitVector bits = model::pack_record(actual);
        std::string context = "record " + std::to_string(n);
        CHECK_EQ_AT(bits.width(), 864, context);
        CHECK_EQ_AT(bits.hex(), ref::pack_record(expected).hex(), context);
        compare_record(model::unpack_record(bits), expected, context + " unpacked");
        CHECK_EQ_AT(model::unpack_record(bits).next, expected.next, context + " unpacked");
    }

    // Vertex vectors
    for (int n = 0; n < 20000; ++n) {
        ref::View view;
        view.xv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
        view.yv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
        view.zv = static_cast<int64_t>(random() % (1 << 24)) - (1 << 23) + 1;
        view.u = static_cast<int64_t>(random() % 65536) - 32768;
        view.v = static_cast<int64_t>(random() % 65536) - 32768;
        view.i = random() % 256;
        model::BitVector bits = model::pack_vertex(to_model(view));
        std::string context = "vertex " + std::to_string(n);
        CHECK_EQ_AT(bits.width(), 144, context);
        CHECK_EQ_AT(bits.hex(), ref::pack_vertex(view).hex(), context);
        compare_view(model::unpack_vertex(bits), view, context + " unpacked");
    }
}

// List parser and writer

MTEST(group, list_builder_buckets)
{
    std::mt19937_64 random(16);
    for (int trial = 0; trial < 40; ++trial) {
        std::vector<uint32_t> list;
        int lines = (trial & 1) ? 48 : 480;
        add_flat_view(list);
        int vertices = 0;
        int triangles = 0;
        for (int k = 0; k < 200; ++k) {
            int roll = random() % 10;
            if (roll < 6 || vertices < 3) {
                int y = static_cast<int>(random() % 9000) - 4500;
                if (lines == 48)
                    y = 3840 - static_cast<int>(random() % 900);
                add_vertex(list, static_cast<int>(random() % 14000) - 7000, y,
                           static_cast<int>(random() % 30000) - 16440, static_cast<int>(random() % 4096),
                           static_cast<int>(random() % 4096), static_cast<int>(random() % 256) - 128,
                           static_cast<int>(random() % 256) - 128, static_cast<int>(random() % 256) - 128);
                ++vertices;
            } else if (roll < 9) {
                add_triangle(list, random() % vertices, random() % vertices, random() % vertices);
                ++triangles;
            } else if (roll == 9) {
                add_texture(list, random() % 4, random() & 1, random() & 1, random() % 8, random() % 8,
                            random() % 16, random() & 1, random() & 0x7FFFF);
                add_material(list, random() & 1, random() & 1, random() % 4, random() % 4 == 0, 0,
                             random() % 2048);
            }
        }
        ref::List expected;
        CHECK(ref::build_list(list, lines, expected), "reference list builds");
        model::ListBuilder builder;
        builder.start(trial, lines);
        bool clean = true;
        for (uint32_t word : list)
            clean = clean && builder.feed(word) == model::ParseError::none;
        clean = clean && builder.finish() == model::ParseError::none;
        CHECK(clean, "model list parses");
        const model::ListHalf &half = builder.half();
        std::string context = "list " + std::to_string(trial);
        CHECK_EQ_AT(builder.triangles(), static_cast<uint32_t>(triangles), context);
        CHECK_EQ_AT(half.records.size(), expected.records.size(), context);
        CHECK_EQ_AT(half.vertices.size(), static_cast<size_t>(vertices), context);
        if (half.records.size() != expected.records.size())
            continue;
        for (size_t r = 0; r < half.records.size(); ++r)
            compare_record(half.records[r], expected.records[r], context + " record " + std::to_string(r));

        // Follow every bucket from its head: records of that line in list order
        CHECK_EQ_AT(half.head.size(), static_cast<size_t>(lines), context);
        for (int y = 0; y < lines && y < static_cast<int>(half.head.size()); ++y) {
            std::vector<int64_t> bucket;
            for (size_t r = 0; r < expected.records.size(); ++r)
                if (expected.records[r].y_start == y)
                    bucket.push_back(static_cast<int64_t>(r));
            std::vector<int64_t> walked;
            int64_t r = half.head[y];
            bool has_head = r >= 0 && r < static_cast<int64_t>(half.records.size());
            if (bucket.empty()) {
                CHECK(!has_head, context + " line " + std::to_string(y) + " head of an empty bucket");
                continue;
            }
            while (r >= 0 && r < static_cast<int64_t>(half.records.size()) && walked.size() <= half.records.size()) {
                walked.push_back(r);
                r = half.records[r].next;
            }
            CHECK_EQ_AT(r, static_cast<int64_t>(model::RECORD_END), context + " line " + std::to_string(y));
            CHECK_EQ_AT(walked.size(), bucket.size(), context + " line " + std::to_string(y));
            for (size_t k = 0; k < walked.size() && k < bucket.size(); ++k)
                CHECK_EQ_AT(walked[k], bucket[k], context + " line " + std::to_string(y));
        }
    }
}

MTEST(group, list_builder_errors)
{
    // Unknown opcode
    {
        model::ListBuilder builder;
        builder.start(0, 480);
        CHECK_EQ(static_cast<int>(builder.feed(0x09000000u)), static_cast<int>(model::ParseError::unknown_opcode));
    }

    // 6,145th vertex
    {
        model::ListBuilder builder;
        builder.start(0, 480);
        std::vector<uint32_t> words;
        add_vertex(words, 1, 2, 3);
        model::ParseError last = model::ParseError::none;
        int accepted = 0;
        for (int n = 0; n < 6145 && last == model::ParseError::none; ++n) {
            for (uint32_t words : words)
                last = builder.feed(words);
            if (last == model::ParseError::none)
                ++accepted;
        }
        CHECK_EQ(accepted, 6144);
        CHECK_EQ(static_cast<int>(last), static_cast<int>(model::ParseError::too_many_vertices));
    }

    // 2,049th triangle, culled ones count as well
    {
        model::ListBuilder builder;
        builder.start(0, 480);
        std::vector<uint32_t> words;
        add_vertex(words, 1, 2, 3);
        add_vertex(words, 1, 2, 3);
        add_vertex(words, 1, 2, 3);
        for (uint32_t words : words)
            builder.feed(words);
        std::vector<uint32_t> triangle;
        add_triangle(triangle, 0, 1, 2);
        model::ParseError last = model::ParseError::none;
        int accepted = 0;
        for (int n = 0; n < 2049 && last == model::ParseError::none; ++n) {
            for (uint32_t words : triangle)
                last = builder.feed(words);
            if (last == model::ParseError::none)
                ++accepted;
        }
        CHECK_EQ(accepted, 2048);
        CHECK_EQ(static_cast<int>(last), static_cast<int>(model::ParseError::too_many_triangles));
    }

    // Triangle naming a vertex that has not arrived
    {
        model::ListBuilder builder;
        builder.start(0, 480);
        std::vector<uint32_t> words;
        add_vertex(words, 1, 2, 3);
        add_vertex(words, 1, 2, 3);
        add_vertex(words, 1, 2, 3);
        add_triangle(words, 0, 1, 3);
        model::ParseError last = model::ParseError::none;
        for (uint32_t word : words)
            if (last == model::ParseError::none)
                last = builder.feed(word);
        CHECK_EQ(static_cast<int>(last), static_cast<int>(model::ParseError::missing_vertex));
    }

    // List ending inside a record
    {
        model::ListBuilder builder;
        builder.start(0, 480);
        builder.feed(0x04000000u);
        builder.feed(0x00010001u);
        CHECK_EQ(static_cast<int>(builder.finish()), static_cast<int>(model::ParseError::cut_record));
    }

    // LIST_START restores the default state
    {
        std::vector<uint32_t> first;
        add_flat_view(first);
        add_texture(first, 2, 1, 1, 3, 3, 7, 1, 0x555);
        add_material(first, 1, 1, 3, 1, 1, 2047);
        first.push_back((0x03u << 24) | (10u << 8) | 20u);
        first.push_back(0x40004000u);
        first.push_back(0x4000u);
        std::vector<uint32_t> second;
        add_vertex(second, -500, 300, 1000, 16, 32, 0, 0, -127);
        add_vertex(second, 500, 300, 1000, 48, 32, 0, 0, -127);
        add_vertex(second, 0, -300, 1000, 32, 64, 0, 0, -127);
        add_triangle(second, 0, 1, 2);
        model::ListBuilder builder;
        builder.start(0, 480);
        for (uint32_t word : first)
            builder.feed(word);
        builder.finish();
        builder.start(1, 480);
        for (uint32_t word : second)
            builder.feed(word);
        builder.finish();
        ref::List expected;
        ref::build_list(second, 480, expected);
        CHECK_EQ(builder.half().records.size(), 1u);
        CHECK_EQ(expected.records.size(), 1u);
        if (builder.half().records.size() == 1 && expected.records.size() == 1) {
            compare_record(builder.half().records[0], expected.records[0], "second list");
            CHECK_EQ(builder.half().records[0].id, 0u);
        }
        CHECK_EQ(builder.half().vertices.size(), 3u);
        if (builder.half().vertices.size() == 3)
            CHECK_EQ(builder.half().vertices[0].i, 255);
    }

    // A culled triangle leaves the polygon ID of the material to the next one
    {
        std::vector<uint32_t> list;
        add_flat_view(list);
        add_vertex(list, 0, 0, 0);
        add_vertex(list, 1600, 0, 0);
        add_vertex(list, 0, -1600, 0);
        add_material(list, 0, 0, 0, 0, 0, 9);
        add_triangle(list, 0, 0, 1);
        add_triangle(list, 0, 1, 2);
        model::ListBuilder builder;
        builder.start(0, 480);
        for (uint32_t word : list)
            builder.feed(word);
        builder.finish();
        CHECK_EQ(builder.half().records.size(), 1u);
        if (!builder.half().records.empty())
            CHECK_EQ(builder.half().records[0].id, 9u);
        CHECK_EQ(builder.triangles(), 2u);
    }
}

MTEST(group, material_polygon_id)
{
    // Three triangles under IDs 0 (the list default), 0x2AB and 0x7FF, the last MATERIAL
    // with every bit above the shadow flag set, which must be ignored
    std::vector<uint32_t> list;
    add_flat_view(list);
    add_vertex(list, -800, 600, 0);
    add_vertex(list, 800, 600, 0);
    add_vertex(list, 0, -600, 0);
    add_triangle(list, 0, 1, 2);
    add_material(list, 1, 0, 2, 0, 0, 0x2AB);
    add_triangle(list, 0, 1, 2);
    list.push_back((0x06u << 24) | 0x00FC0000u | (0x7FFu << 6) | 0x3u);
    add_triangle(list, 0, 1, 2);

    ref::List expected;
    CHECK(ref::build_list(list, 480, expected), "reference list builds");
    model::ListBuilder builder;
    builder.start(0, 480);
    for (uint32_t word : list)
        CHECK_EQ(static_cast<int>(builder.feed(word)), static_cast<int>(model::ParseError::none));
    CHECK_EQ(static_cast<int>(builder.finish()), static_cast<int>(model::ParseError::none));
    const model::ListHalf &half = builder.half();
    CHECK_EQ(half.records.size(), 3u);
    CHECK_EQ(expected.records.size(), 3u);
    const uint32_t ids[3] = {0, 0x2AB, 0x7FF};
    const uint32_t toon[3] = {0, 1, 1};
    const uint32_t fog[3] = {0, 0, 1};
    const uint32_t edge[3] = {0, 2, 0};
    for (size_t r = 0; r < half.records.size() && r < expected.records.size() && r < 3; ++r) {
        std::string context = "record " + std::to_string(r);
        compare_record(half.records[r], expected.records[r], context);
        CHECK_EQ_AT(half.records[r].id, ids[r], context);
        CHECK_EQ_AT(half.records[r].toon, toon[r], context);
        CHECK_EQ_AT(half.records[r].fog, fog[r], context);
        CHECK_EQ_AT(half.records[r].edge_index, edge[r], context);

        // Check the packed field at bits 46:36 and its round trip
        model::BitVector bits = model::pack_record(half.records[r]);
        CHECK_EQ_AT(bits.get(36, 11), static_cast<uint64_t>(ids[r]), context + " packed");
        CHECK_EQ_AT(bits.get(47, 1), static_cast<uint64_t>(toon[r]), context + " packed toon");
        CHECK_EQ_AT(model::unpack_record(bits).id, ids[r], context + " unpacked");
        ref::Record linked = expected.records[r];
        linked.next = half.records[r].next;
        CHECK_EQ_AT(bits.hex(), ref::pack_record(linked).hex(), context + " against the reference");
    }

    // Start a new list on the same builder: the ID returns to 0
    std::vector<uint32_t> again;
    add_flat_view(again);
    add_vertex(again, -800, 600, 0);
    add_vertex(again, 800, 600, 0);
    add_vertex(again, 0, -600, 0);
    add_triangle(again, 0, 1, 2);
    builder.start(1, 480);
    for (uint32_t word : again)
        builder.feed(word);
    CHECK_EQ(static_cast<int>(builder.finish()), static_cast<int>(model::ParseError::none));
    CHECK_EQ(builder.half().records.size(), 1u);
    if (!builder.half().records.empty())
        CHECK_EQ(builder.half().records[0].id, 0u);
}

} // namespace mtest

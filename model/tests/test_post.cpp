// Post-processing tests

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "post";

uint64_t pixel(uint32_t color, uint32_t i, uint32_t id, uint32_t depth, uint32_t toon = 0, uint32_t fog = 0,
               uint32_t edge = 0)
{
    model::LinePixel value;
    value.color = color;
    value.i = i;
    value.id = id;
    value.depth = depth;
    value.toon = toon;
    value.fog = fog;
    value.edge = edge;
    value.cover = 1;
    return model::pack_pixel(value);
}

// Color (31, 16, 1) at i = 127 lights to (255 * 128 >> 8, 132 * 128 >> 8, 8 * 128 >> 8) = (127, 66, 4)
const uint32_t lit_color = 31 | (16 << 5) | (1 << 10);
const uint32_t lit_rgb = 0x7F4204;

struct Lines {
    std::vector<uint64_t> line = std::vector<uint64_t>(800, 0);
    std::vector<uint64_t> below = std::vector<uint64_t>(800, 0);
    std::vector<uint32_t> rgb = std::vector<uint32_t>(800, 0);
    void run(const model::RenderState &state, bool last = false)
    {
        model::post_line(state, line.data(), last ? nullptr : below.data(), rgb.data());
    }
};

ref::RenderState to_reference(const model::RenderState &state)
{
    ref::RenderState out;
    out.bg = state.bg_color;
    out.fog_color = state.fog_color;
    out.fog_control = state.fog_control;
    out.fog_start = state.fog_start;
    out.edge_control = state.edge_control;
    for (int k = 0; k < 4; ++k)
        out.edge_color[k] = state.edge_color[k];
    for (int k = 0; k < 32; ++k) {
        out.toon[k] = state.toon[k];
        out.fog_table[k] = state.fog_table[k];
    }
    for (int k = 0; k < 256; ++k)
        out.palette[k] = state.palette[k];
    return out;
}

} // namespace

MTEST(group, lighting_and_background)
{
    model::RenderState state;
    state.bg_color = 0x123456;
    Lines lines;
    lines.line[10] = pixel(lit_color, 127, 1, 100);
    lines.line[11] = pixel(0x7FFF, 255, 1, 100);
    lines.line[12] = pixel(0x7FFF, 0, 1, 100);
    lines.line[13] = pixel(lit_color, 127, 1, 100, 1);
    for (int k = 0; k < 32; ++k)
        state.toon[k] = 8 * k + 3;
    lines.run(state);
    CHECK_EQ(lines.rgb[0], 0x123456u);
    CHECK_EQ(lines.rgb[10], lit_rgb);

    // White at i = 255 keeps 255, at i = 0 gives 255 >> 8 = 0
    CHECK_EQ(lines.rgb[11], 0xFFFFFFu);
    CHECK_EQ(lines.rgb[12], 0x000000u);

    // Toon: ie = TOON[127 >> 3] = 123, so red = 255 * 124 >> 8 = 123, green 132 * 124 >> 8 = 63,
    // blue 8 * 124 >> 8 = 3
    CHECK_EQ(lines.rgb[13], 0x7B3F03u);
}

MTEST(group, edge_marking)
{
    model::RenderState state;
    state.edge_control = 1;
    state.edge_color[2] = 0xA0B0C0;
    state.bg_color = 0x000010;
    Lines lines;

    // x 100: right neighbour is another polygon at lower depth, so an edge
    lines.line[100] = pixel(lit_color, 127, 1, 500, 0, 0, 2);
    lines.line[101] = pixel(lit_color, 127, 2, 400);
    // x 200: right neighbour is nearer, no edge; below is the same polygon
    lines.line[200] = pixel(lit_color, 127, 1, 500, 0, 0, 2);
    lines.line[201] = pixel(lit_color, 127, 2, 600);
    lines.below[200] = pixel(lit_color, 127, 1, 500);
    // x 300: equal depth counts as an edge
    lines.line[300] = pixel(lit_color, 127, 1, 500, 0, 0, 2);
    lines.line[301] = pixel(lit_color, 127, 2, 500);
    // x 400: uncovered pixel below
    lines.line[400] = pixel(lit_color, 127, 1, 500, 0, 0, 2);
    lines.line[401] = pixel(lit_color, 127, 1, 500);
    // x 799 has no right neighbour, and below is the same polygon
    lines.line[799] = pixel(lit_color, 127, 1, 500, 0, 0, 2);
    lines.below[799] = pixel(lit_color, 127, 1, 900);
    for (int x : {401})
        lines.below[x] = pixel(lit_color, 127, 1, 500);
    for (int x : {100, 101, 201, 300, 301})
        lines.below[x] = lines.line[x];
    lines.run(state);
    CHECK_EQ(lines.rgb[100], 0xA0B0C0u);
    CHECK_EQ(lines.rgb[200], lit_rgb);
    CHECK_EQ(lines.rgb[300], 0xA0B0C0u);
    CHECK_EQ(lines.rgb[400], 0xA0B0C0u);
    CHECK_EQ(lines.rgb[799], lit_rgb);

    // An uncovered pixel is never an edge pixel
    CHECK_EQ(lines.rgb[399], 0x000010u);

    // On the last line d is absent, so x 400 loses its uncovered lower neighbour
    lines.below.assign(800, 0);
    lines.run(state, true);
    CHECK_EQ(lines.rgb[200], lit_rgb);
    CHECK_EQ(lines.rgb[799], lit_rgb);
    CHECK_EQ(lines.rgb[400], lit_rgb);
}

MTEST(group, antialiasing)
{
    // C = (127, 66, 4), background (0, 0, 64), neighbour color (255, 255, 255) at i = 255
    model::RenderState state;
    state.edge_control = 2;
    state.bg_color = 0x000040;
    Lines lines;
    const uint64_t plain = pixel(lit_color, 127, 1, 500);
    const uint64_t white = pixel(0x7FFF, 255, 2, 500);

    // h only, r uncovered: (3C + bg) >> 2 = (95, 49, 19)
    lines.line[10] = plain;
    lines.below[10] = plain;
    // v only, d another polygon: (3C + white) >> 2 = (159, 113, 66)
    lines.line[20] = plain;
    lines.line[21] = plain;
    lines.below[20] = white;
    // both: (2C + bg + white) >> 2 = (127, 96, 81)
    lines.line[30] = plain;
    lines.below[30] = white;
    // neither
    lines.line[40] = plain;
    lines.line[41] = plain;
    lines.below[40] = plain;
    // uncovered pixel next to a covered one: (3 bg + C) >> 2 = (31, 16, 49)
    lines.line[49] = 0;
    lines.line[50] = plain;
    lines.below[49] = 0;
    lines.run(state);
    CHECK_EQ(lines.rgb[10], 0x5F3113u);
    CHECK_EQ(lines.rgb[20], 0x9F7142u);
    CHECK_EQ(lines.rgb[30], 0x7F6051u);
    CHECK_EQ(lines.rgb[40], lit_rgb);
    CHECK_EQ(lines.rgb[49], 0x1F1031u);
}

MTEST(group, fog)
{
    // FOG_START 10000, shift 6. Depth 8192 gives index 1808 >> 6 = 28.
    model::RenderState state;
    state.fog_control = 1 | (6 << 8);
    state.fog_start = 10000;
    state.fog_color = 0xFFFFFF;
    state.fog_table[28] = 64;
    state.fog_table[0] = 200;
    state.fog_table[31] = 7;
    Lines lines;
    lines.line[10] = pixel(lit_color, 127, 1, 8192, 0, 1);
    // Fog bit clear
    lines.line[20] = pixel(lit_color, 127, 1, 8192, 0, 0);
    // Depth above FOG_START: index clamps to 0, the entry 200 clamps to 128, full fog
    lines.line[30] = pixel(lit_color, 127, 1, 20000, 0, 1);
    // Depth 0: (10000 >> 6) = 156 clamps to 31
    lines.line[40] = pixel(lit_color, 127, 1, 0, 0, 1);
    for (int x = 0; x < 800; ++x)
        lines.below[x] = lines.line[x];
    lines.run(state);

    // (C * 64 + 255 * 64) >> 7 = (191, 160, 129)
    CHECK_EQ(lines.rgb[10], 0xBFA081u);
    CHECK_EQ(lines.rgb[20], lit_rgb);
    CHECK_EQ(lines.rgb[30], 0xFFFFFFu);

    // f = 7: red (127 * 121 + 255 * 7) >> 7 = 134, green (66 * 121 + 1785) >> 7 = 76, blue (484 + 1785) >> 7 = 17
    CHECK_EQ(lines.rgb[40], 0x864C11u);

    // Fog off leaves the lit color
    state.fog_control = 6 << 8;
    lines.run(state);
    CHECK_EQ(lines.rgb[10], lit_rgb);
}

MTEST(group, post_random)
{
    std::mt19937_64 random(41);
    for (int n = 0; n < 3000; ++n) {
        model::RenderState state;
        state.bg_color = random() & 0xFFFFFF;
        state.fog_color = random() & 0xFFFFFF;
        state.fog_control = (random() & 1) | ((random() % 32) << 8);
        state.fog_start = random() & 0xFFFFFF;
        state.edge_control = random() % 4;
        for (auto &color : state.edge_color)
            color = random() & 0xFFFFFF;
        for (auto &entry : state.toon)
            entry = random() & 0xFF;
        for (auto &entry : state.fog_table)
            entry = random() & 0xFF;
        ref::RenderState expected_state = to_reference(state);

        // Few ids and depths so that neighbours often differ and often match
        std::vector<uint64_t> rows[2];
        for (auto &row : rows) {
            row.assign(800, 0);
            for (auto &bits_out : row) {
                uint64_t bits = random();
                if (random() % 4 == 0)
                    bits &= ~(uint64_t(1) << 27);
                model::LinePixel decoded = model::unpack_pixel(bits);
                decoded.id = random() % 3;
                decoded.depth = (random() & 1) ? random() % 4 : random() & 0xFFFFFF;
                decoded.stencil = 0;
                if (!decoded.cover)
                    decoded = model::LinePixel();
                bits_out = model::pack_pixel(decoded);
            }
        }
        bool last = n % 5 == 0;
        std::vector<uint32_t> rgb(800);
        model::post_line(state, rows[0].data(), last ? nullptr : rows[1].data(), rgb.data());
        std::vector<ref::Pixel> line(800), below(800);
        for (int x = 0; x < 800; ++x) {
            line[x] = ref::unpack_pixel(rows[0][x]);
            below[x] = ref::unpack_pixel(rows[1][x]);
        }
        std::vector<uint32_t> expected;
        ref::post_line(expected_state, line, last ? nullptr : &below, expected);
        int wrong = 0, first = -1;
        for (int x = 0; x < 800; ++x)
            if (rgb[x] != expected[x]) {
                ++wrong;
                first = first < 0 ? x : first;
            }
        CHECK_EQ_AT(wrong, 0, "line " + std::to_string(n) + " first x " + std::to_string(first));
        if (first >= 0 && wrong)
            CHECK_EQ_AT(rgb[first], expected[first], "line " + std::to_string(n) + " x " + std::to_string(first));
    }
}

MTEST(group, render_state_addresses)
{
    // Render state address = register address - 0x10; the palette sits at 0x0F0 to 0x1EF
    const uint32_t listed[] = {0x000, 0x001, 0x002, 0x003, 0x004, 0x005, 0x008, 0x00B,
                               0x010, 0x02F, 0x030, 0x04F, 0x0F0, 0x1EF};
    const uint32_t unlisted[] = {0x006, 0x007, 0x00C, 0x00F, 0x050, 0x0EF};
    for (uint32_t address : listed)
        CHECK(model::RenderState::valid(address), "listed " + hex(address));
    for (uint32_t address : unlisted)
        CHECK(!model::RenderState::valid(address), "unlisted " + hex(address));
    model::RenderState state;
    state.write(0x000, 0x123456);
    state.write(0x008, 0xABCDEF);
    state.write(0x010, 0x55);
    state.write(0x030, 0x66);
    state.write(0x0F0, 0x8001);
    state.write(0x1EF, 0x7FFE);
    CHECK_EQ(state.bg_color, 0x123456u);
    CHECK_EQ(state.edge_color[0], 0xABCDEFu);
    CHECK_EQ(state.toon[0], 0x55u);
    CHECK_EQ(state.fog_table[0], 0x66u);
    CHECK_EQ(state.palette[0], 0x8001);
    CHECK_EQ(state.palette[255], 0x7FFE);
    CHECK_EQ(state.read(0x1EF), 0x7FFEu);
    CHECK_EQ(state.read(0x000), 0x123456u);
}

} // namespace mtest

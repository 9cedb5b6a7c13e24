// Shadow polygon tests

#include <cstdio>
#include <filesystem>
#include <sstream>

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "shadow";

// Render state address of SHADOW_LEVEL (register 0x0015)
const uint32_t shadow_level = 0x005;
const uint32_t half_level = 0x101010;

// Pack line-buffer fields as the specification lays them out
struct Stored {
    uint32_t color = 0;
    uint32_t i = 0;
    uint32_t toon = 0;
    uint32_t fog = 0;
    uint32_t edge = 0;
    uint32_t cover = 0;
    uint32_t stencil = 0;
    uint32_t depth = 0;
    uint32_t id = 0;

    uint64_t bits() const
    {
        return uint64_t(color & 0x7FFF) | (uint64_t(i & 0xFF) << 15) | (uint64_t(toon & 1) << 23) |
               (uint64_t(fog & 1) << 24) | (uint64_t(edge & 3) << 25) | (uint64_t(cover & 1) << 27) |
               (uint64_t(stencil & 1) << 28) | (uint64_t(depth & 0xFFFFFF) << 29) | (uint64_t(id & 0x7FF) << 53);
    }
};

const uint64_t stencil_bit = uint64_t(1) << 28;

// Texel (31, 16, 1) with alpha lights at i = 127 to (127, 66, 4) and shades at level 16 to (63, 33, 2)
const uint32_t surface_texel = 0x8000 | (1 << 10) | (16 << 5) | 31;
const uint32_t lit_rgb = 0x7F4204;
const uint32_t half_rgb = 0x3F2102;

// Place the surface texel, a white texel with alpha 0 and one with alpha 1
const uint32_t surface_base = 0x100;
const uint32_t clear_base = 0x200;
const uint32_t solid_base = 0x300;

const std::vector<uint64_t> &texture()
{
    static std::vector<uint64_t> words;
    if (words.empty()) {
        words.assign(model::TEXTURE_WORDS, 0);
        words[surface_base] = surface_texel;
        words[clear_base] = 0x7FFF;
        words[solid_base] = 0xFFFF;
    }
    return words;
}

std::string word_text(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "%016llx", static_cast<unsigned long long>(value));
    return text;
}

std::string rgb_text(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "%06x", value);
    return text;
}

// Span pipeline level

// With ps 0 the depth is q, and u = v = 0 reads texel (0, 0) in the low 16 bits of the base word
model::Span surface(uint32_t x_first, uint32_t x_end, uint32_t depth, uint32_t id)
{
    model::Span span;
    span.y = 7;
    span.x_first = x_first;
    span.x_end = x_end;
    span.id = id;
    span.fog = 1;
    span.edge_index = 1;
    span.format = 1;
    span.base = surface_base;
    span.Q_start = int64_t(depth) << 16;
    span.I_start = int64_t(127) << 16;
    return span;
}

Stored surface_pixel(uint32_t depth, uint32_t id, uint32_t stencil = 0)
{
    Stored pixel;
    pixel.color = surface_texel & 0x7FFF;
    pixel.i = 127;
    pixel.fog = 1;
    pixel.edge = 1;
    pixel.cover = 1;
    pixel.stencil = stencil;
    pixel.depth = depth;
    pixel.id = id;
    return pixel;
}

// Every material and texture field differs from the surface's, so a stray write shows
model::Span shadow(uint32_t x_first, uint32_t x_end, uint32_t depth)
{
    model::Span span;
    span.y = 7;
    span.x_first = x_first;
    span.x_end = x_end;
    span.id = 77;
    span.toon = 1;
    span.edge_index = 2;
    span.shadow = 1;
    span.Q_start = int64_t(depth) << 16;
    span.I_start = int64_t(30) << 16;
    return span;
}

struct Line {
    std::vector<uint64_t> pixels = std::vector<uint64_t>(800, 0);
    uint16_t palette[256] = {};
    model::TexelCache cache;

    void draw(const model::Span &span)
    {
        model::render_span(span, texture().data(), palette, &cache, pixels.data());
    }

    // Post-process as the last line, with no lower neighbour
    std::vector<uint32_t> post(const model::RenderState &state) const
    {
        std::vector<uint32_t> rgb(800, 0);
        model::post_line(state, pixels.data(), nullptr, rgb.data());
        return rgb;
    }

    void expect(uint32_t x_first, uint32_t x_end, uint64_t expected, const std::string &context) const
    {
        int wrong = 0;
        int first = -1;
        for (uint32_t x = x_first; x < x_end; ++x)
            if (pixels[x] != expected) {
                ++wrong;
                first = first < 0 ? static_cast<int>(x) : first;
            }
        CHECK_EQ_AT(wrong, 0, context + ", pixels " + std::to_string(x_first) + " to " + std::to_string(x_end - 1));
        if (first >= 0)
            CHECK_EQ_AT(word_text(pixels[first]), word_text(expected), context + ", x " + std::to_string(first));
    }
};

model::RenderState level_state(uint32_t level, uint32_t background = 0)
{
    model::RenderState state;
    state.write(shadow_level, level);
    state.write(0x000, background);
    return state;
}

void expect_rgb(const std::vector<uint32_t> &rgb, int x, uint32_t expected, const std::string &context)
{
    CHECK_EQ_AT(rgb_text(rgb[x]), rgb_text(expected), context + ", x " + std::to_string(x));
}

// Post-processing level

uint64_t covered(uint32_t color, uint32_t i, uint32_t id, uint32_t depth, uint32_t stencil, uint32_t edge = 0,
                 uint32_t fog = 0)
{
    Stored pixel;
    pixel.color = color;
    pixel.i = i;
    pixel.id = id;
    pixel.depth = depth;
    pixel.stencil = stencil;
    pixel.edge = edge;
    pixel.fog = fog;
    pixel.cover = 1;
    return pixel.bits();
}

const uint32_t lit_color = surface_texel & 0x7FFF;
const uint32_t white = 0x7FFF;

struct Pair {
    std::vector<uint64_t> line = std::vector<uint64_t>(800, 0);
    std::vector<uint64_t> below = std::vector<uint64_t>(800, 0);

    std::vector<uint32_t> post(const model::RenderState &state) const
    {
        std::vector<uint32_t> rgb(800, 0);
        model::post_line(state, line.data(), below.data(), rgb.data());
        return rgb;
    }
};

// List level

// Vertex at subpixel (sx, sy) under add_flat_view, which puts object x at 6400 + x - 1 when x > 0
// and at 6400 + x otherwise, and object y at 3841 - y when y > 0 and at 3840 - y otherwise
void add_screen_vertex(std::vector<uint32_t> &list, int sx, int sy)
{
    int x = sx > 6400 ? sx - 6399 : sx - 6400;
    int y = sy < 3840 ? 3841 - sy : 3840 - sy;
    add_vertex(list, x, y, 0);
}

void add_shadow_material(std::vector<uint32_t> &list, int polygon_id)
{
    add_material(list, 0, 0, 0, 0, 0, polygon_id);
    list.back() |= 1u << 17;
}

// Rectangles of pixels [left, right) x [top, bottom), all at z = 0 and so at one depth, untextured,
// with intensity 255 from the default light
struct Writer {
    std::vector<uint32_t> words;
    int vertices = 0;

    Writer() { add_flat_view(words); }

    int corners(int left, int right, int top, int bottom)
    {
        add_screen_vertex(words, 16 * left, 16 * top);
        add_screen_vertex(words, 16 * right, 16 * top);
        add_screen_vertex(words, 16 * right, 16 * bottom);
        add_screen_vertex(words, 16 * left, 16 * bottom);
        vertices += 4;
        return vertices - 4;
    }

    void fill(int first)
    {
        add_triangle(words, first, first + 1, first + 3);
        add_triangle(words, first + 1, first + 2, first + 3);
    }

    void surface(int id) { add_material(words, 0, 0, 0, 0, 0, id); }
    void shadow(int id) { add_shadow_material(words, id); }
};

const int frame_lines = 48;

struct Drawn {
    model::FrameResult result;
    model::FrameImage image;
    bool complete = false;

    uint64_t at(int x, int y) const { return image.line_buffer[static_cast<size_t>(y) * 800 + x]; }
    uint32_t rgb(int x, int y) const { return image.rgb[static_cast<size_t>(y) * 800 + x]; }
};

// Build, walk and render a list as one render frame of 48 lines
Drawn draw_list(const std::vector<uint32_t> &list, const model::RenderState &state)
{
    Drawn drawn;
    model::ListBuilder builder;
    builder.start(0, frame_lines);
    bool clean = true;
    for (uint32_t word : list)
        clean = clean && builder.feed(word) == model::ParseError::none;
    clean = clean && builder.finish() == model::ParseError::none;
    CHECK(clean, "list builds");
    std::vector<std::vector<model::Span>> spans;
    drawn.result = model::walk_frame(&builder.half(), frame_lines, &spans);
    model::render_frame(spans, state, texture().data(), frame_lines, drawn.image);
    size_t size = static_cast<size_t>(frame_lines) * 800;
    drawn.complete = drawn.image.line_buffer.size() == size && drawn.image.rgb.size() == size;
    CHECK(drawn.complete, "frame has every pixel");
    return drawn;
}

// Compare a whole frame with a rule, reporting the first miss
template <class Rule>
void expect_frame(const Drawn &drawn, Rule rule, const std::string &context)
{
    if (!drawn.complete)
        return;
    int wrong = 0;
    std::string first;
    for (int y = 0; y < frame_lines; ++y)
        for (int x = 0; x < 800; ++x) {
            std::string miss = rule(x, y);
            if (miss.empty())
                continue;
            if (++wrong == 1)
                first = "(" + std::to_string(x) + ", " + std::to_string(y) + ") " + miss;
        }
    CHECK_EQ_AT(wrong, 0, context + (wrong ? ", first " + first : std::string()));
}

bool inside(int x, int y, int left, int right, int top, int bottom)
{
    return x >= left && x < right && y >= top && y < bottom;
}

// Engine level

model::Options engine_options(const std::string &name)
{
    model::Options options;
    options.lines = frame_lines;
    options.lines_total = 93;
    options.out_dir = output_dir() + "/" + name;
    std::filesystem::remove_all(options.out_dir);
    std::filesystem::create_directories(options.out_dir);
    return options;
}

void execute(model::Engine &engine, const std::string &text)
{
    std::istringstream in(text);
    std::vector<model::Command> commands;
    std::string error;
    bool ok = model::parse_script(in, commands, error);
    CHECK(ok, "script parses: " + error);
    for (const model::Command &command : commands)
        engine.execute(command);
}

} // namespace

// Fragment cases

MTEST(group, equal_depth_shades)
{
    Line line;
    line.draw(surface(100, 200, 5000, 5));
    line.draw(shadow(100, 200, 5000));
    line.expect(100, 200, surface_pixel(5000, 5, 1).bits(), "shadow at the surface's depth");
    line.expect(0, 100, 0, "left of the spans");
    line.expect(200, 800, 0, "right of the spans");

    std::vector<uint32_t> rgb = line.post(level_state(half_level));
    expect_rgb(rgb, 100, half_rgb, "shaded surface");
    expect_rgb(rgb, 199, half_rgb, "shaded surface");
    expect_rgb(rgb, 200, 0, "background");
}

MTEST(group, shadow_before_surface)
{
    Line line;
    line.draw(shadow(100, 200, 5000));
    line.expect(100, 200, stencil_bit, "shadow on the empty line");

    line.draw(surface(100, 200, 5000, 5));
    line.expect(100, 200, surface_pixel(5000, 5).bits(), "surface after the shadow");
    expect_rgb(line.post(level_state(half_level)), 150, lit_rgb, "surface after the shadow");
}

MTEST(group, later_fragment_passes_clears)
{
    Line line;
    line.draw(surface(100, 300, 5000, 5));
    line.draw(shadow(100, 300, 5000));
    line.expect(100, 300, surface_pixel(5000, 5, 1).bits(), "shaded surface");

    // Draw a later fragment at equal depth and a nearer one
    line.draw(surface(100, 200, 5000, 6));
    line.draw(surface(200, 300, 6000, 7));
    line.expect(100, 200, surface_pixel(5000, 6).bits(), "later fragment at equal depth");
    line.expect(200, 300, surface_pixel(6000, 7).bits(), "later nearer fragment");

    std::vector<uint32_t> rgb = line.post(level_state(half_level));
    expect_rgb(rgb, 150, lit_rgb, "later fragment at equal depth");
    expect_rgb(rgb, 250, lit_rgb, "later nearer fragment");
}

MTEST(group, later_fragment_fails_keeps)
{
    Line line;
    line.draw(surface(100, 200, 5000, 5));
    line.draw(shadow(100, 200, 5000));
    line.draw(surface(100, 200, 4999, 6));
    line.expect(100, 200, surface_pixel(5000, 5, 1).bits(), "later fragment behind the surface");
    expect_rgb(line.post(level_state(half_level)), 150, half_rgb, "later fragment behind the surface");
}

MTEST(group, uncovered_pixel)
{
    const uint32_t background = 0x123456;
    Line line;
    line.draw(shadow(100, 200, 5000));
    line.expect(100, 200, stencil_bit, "shadow on the empty line");
    std::vector<uint32_t> rgb = line.post(level_state(half_level, background));
    expect_rgb(rgb, 100, background, "uncovered pixel with the bit");
    expect_rgb(rgb, 199, background, "uncovered pixel with the bit");

    // The depth stays 0, so a second shadow passes even far behind the first
    line.draw(shadow(150, 250, 1));
    line.expect(100, 250, stencil_bit, "second shadow");

    line.draw(surface(100, 250, 3000, 5));
    line.expect(100, 250, surface_pixel(3000, 5).bits(), "surface after the shadows");
    expect_rgb(line.post(level_state(half_level, background)), 150, lit_rgb, "surface after the shadows");
}

MTEST(group, two_shadows_shade_once)
{
    Line line;
    line.draw(surface(100, 200, 5000, 5));
    line.draw(shadow(100, 200, 5000));
    line.draw(shadow(100, 200, 6000));
    line.expect(100, 200, surface_pixel(5000, 5, 1).bits(), "two shadows");

    // Expect one shade, since shading twice would give (31, 16, 1)
    expect_rgb(line.post(level_state(half_level)), 150, half_rgb, "two shadows");
}

MTEST(group, alpha_test_fail)
{
    Line line;
    line.draw(surface(100, 300, 5000, 5));

    // Draw a texel with alpha 0, then one with alpha 1, both with the test on
    model::Span discarded = shadow(100, 200, 5000);
    discarded.format = 1;
    discarded.base = clear_base;
    discarded.alpha_test = 1;
    line.draw(discarded);
    model::Span kept = shadow(200, 300, 5000);
    kept.format = 1;
    kept.base = solid_base;
    kept.alpha_test = 1;
    line.draw(kept);
    line.expect(100, 200, surface_pixel(5000, 5).bits(), "shadow texel with alpha 0");
    line.expect(200, 300, surface_pixel(5000, 5, 1).bits(), "shadow texel with alpha 1");

    // Turn the test off, and the alpha-0 texel passes
    discarded.alpha_test = 0;
    Line open;
    open.draw(surface(100, 200, 5000, 5));
    open.draw(discarded);
    open.expect(100, 200, surface_pixel(5000, 5, 1).bits(), "alpha test off");

    std::vector<uint32_t> rgb = line.post(level_state(half_level));
    expect_rgb(rgb, 150, lit_rgb, "shadow texel with alpha 0");
    expect_rgb(rgb, 250, half_rgb, "shadow texel with alpha 1");
}

MTEST(group, behind_by_more_than_offset)
{
    // A shadow passes when depth + (depth >> 8) >= the stored 5000: 4980 + 19 falls one short and
    // 4981 + 19 reaches it
    Line line;
    line.draw(surface(100, 400, 5000, 5));
    line.draw(shadow(100, 200, 4980));
    line.draw(shadow(200, 300, 4981));
    line.draw(shadow(300, 400, 5001));
    line.expect(100, 200, surface_pixel(5000, 5).bits(), "shadow behind by more than its offset");
    line.expect(200, 300, surface_pixel(5000, 5, 1).bits(), "shadow behind by exactly its offset");
    line.expect(300, 400, surface_pixel(5000, 5, 1).bits(), "shadow in front of the surface");

    std::vector<uint32_t> rgb = line.post(level_state(half_level));
    expect_rgb(rgb, 150, lit_rgb, "shadow behind by more than its offset");
    expect_rgb(rgb, 250, half_rgb, "shadow behind by exactly its offset");
    expect_rgb(rgb, 350, half_rgb, "shadow in front of the surface");
}

MTEST(group, offset_in_25_bits)
{
    // Compare near the top of the depth range, where the offset carries into bit 24: 0xFFFF00 +
    // 0xFFFF is 0x100FEFF, which a 24-bit sum would wrap to 0xFEFF
    Line line;
    line.draw(surface(100, 300, 0xFFFFFF, 5));
    line.draw(shadow(100, 200, 0xFFFFFF));
    line.draw(shadow(200, 300, 0xFFFF00));
    line.expect(100, 200, surface_pixel(0xFFFFFF, 5, 1).bits(), "shadow at the deepest surface's depth");
    line.expect(200, 300, surface_pixel(0xFFFFFF, 5, 1).bits(), "shadow 255 behind the deepest surface");

    // Check the far end, where the offset is 0 below depth 256: 255 + 0 stays below a stored 256
    Line far;
    far.draw(surface(100, 300, 256, 5));
    far.draw(shadow(100, 200, 255));
    far.draw(shadow(200, 300, 256));
    far.expect(100, 200, surface_pixel(256, 5).bits(), "shadow 1 behind at depth 256");
    far.expect(200, 300, surface_pixel(256, 5, 1).bits(), "shadow at depth 256");
}

// Dropped shadow spans

MTEST(group, range_drop_sets_no_bit)
{
    // Surfaces and then a shadow, all the same triangle on lines 10 to 15 and so all merged from
    // bucket 10. With 128 surfaces the shadow has the highest record index of 129 active records.
    auto layers = [](int surfaces) {
        std::vector<uint32_t> list;
        add_flat_view(list);
        add_screen_vertex(list, 6336, 160);
        add_screen_vertex(list, 6464, 160);
        add_screen_vertex(list, 6400, 256);
        add_material(list, 0, 0, 0, 0, 0, 1);
        for (int k = 0; k < surfaces; ++k)
            add_triangle(list, 0, 1, 2);
        add_shadow_material(list, 2);
        add_triangle(list, 0, 1, 2);
        return list;
    };
    model::RenderState state = level_state(half_level, 0xFFFFFF);

    Drawn dropped = draw_list(layers(128), state);
    CHECK(dropped.result.range_overflow, "129 active records");
    CHECK_EQ(dropped.result.range_line, 10);
    CHECK(!dropped.result.time_overflow, "no time overflow");
    expect_frame(
        dropped,
        [&](int x, int y) -> std::string {
            if (dropped.at(x, y) & stencil_bit)
                return "stencil set";
            return dropped.rgb(x, y) == 0xFFFFFF ? "" : "rgb " + rgb_text(dropped.rgb(x, y));
        },
        "shadow dropped for range");
    if (dropped.complete)
        CHECK((dropped.at(400, 12) >> 27) & 1, "surface at (400, 12)");

    // Drop one surface, and the shadow is kept
    Drawn kept = draw_list(layers(127), state);
    CHECK(!kept.result.range_overflow, "128 active records");
    expect_frame(
        kept,
        [&](int x, int y) -> std::string {
            uint64_t bits = kept.at(x, y);
            bool cover = (bits >> 27) & 1;
            if (cover != ((bits & stencil_bit) != 0))
                return "stencil differs from cover";
            uint32_t expected = cover ? 0x7F7F7F : 0xFFFFFF;
            return kept.rgb(x, y) == expected ? "" : "rgb " + rgb_text(kept.rgb(x, y));
        },
        "shadow kept");
    if (kept.complete)
        CHECK_EQ(rgb_text(kept.rgb(400, 12)), "7f7f7f");
}

MTEST(group, time_drop_sets_no_bit)
{
    // One triangle far larger than the 48-line frame, drawn as surfaces and then as a shadow. At
    // 64 surfaces a pair emits 130 spans of 800 pixels, 5.3 M ticks of pipeline time, and no pair
    // has more than 4.2 M ticks from its start to its deadline, so every pair drops its last spans,
    // which are the shadow's.
    auto layers = [](int surfaces) {
        std::vector<uint32_t> list;
        add_flat_view(list);
        add_vertex(list, -30000, 3941, 0);
        add_vertex(list, 30000, 3941, 0);
        add_vertex(list, 0, -20000, 0);
        add_material(list, 0, 0, 0, 0, 0, 1);
        for (int k = 0; k < surfaces; ++k)
            add_triangle(list, 0, 1, 2);
        add_shadow_material(list, 2);
        add_triangle(list, 0, 1, 2);
        return list;
    };
    model::RenderState state = level_state(half_level, 0xFFFFFF);

    Drawn dropped = draw_list(layers(64), state);
    CHECK(dropped.result.time_overflow, "64 layers overflow");
    CHECK(!dropped.result.range_overflow, "no range overflow");
    note("64 layers: " + std::to_string(dropped.result.spans) + " spans, " + std::to_string(dropped.result.kept) +
         " kept, time-first-line " + std::to_string(dropped.result.time_line));
    expect_frame(
        dropped,
        [&](int x, int y) -> std::string {
            if (dropped.at(x, y) & stencil_bit)
                return "stencil set";
            return dropped.rgb(x, y) == 0xFFFFFF ? "" : "rgb " + rgb_text(dropped.rgb(x, y));
        },
        "shadow dropped for time");

    // Keep one surface, and the shadow fits and shades every pixel
    Drawn kept = draw_list(layers(1), state);
    CHECK(!kept.result.time_overflow, "one layer fits");
    expect_frame(
        kept,
        [&](int x, int y) -> std::string {
            uint64_t bits = kept.at(x, y);
            if (!((bits >> 27) & 1) || !(bits & stencil_bit))
                return "not covered and shadowed";
            return kept.rgb(x, y) == 0x7F7F7F ? "" : "rgb " + rgb_text(kept.rgb(x, y));
        },
        "shadow kept");
}

// List order through the whole list path

MTEST(group, list_order_decides)
{
    const uint32_t background = 0x102030;
    Writer list;

    // Draw a surface, then a shadow
    int first = list.corners(100, 200, 4, 12);
    list.surface(1);
    list.fill(first);
    list.shadow(2);
    list.fill(first);

    // Draw a shadow, then a surface
    first = list.corners(300, 400, 4, 12);
    list.shadow(3);
    list.fill(first);
    list.surface(4);
    list.fill(first);

    // Draw a surface, a shadow and the surface again
    first = list.corners(500, 600, 4, 12);
    list.surface(5);
    list.fill(first);
    list.shadow(6);
    list.fill(first);
    list.surface(5);
    list.fill(first);

    // Draw a shadow alone
    first = list.corners(600, 700, 20, 28);
    list.shadow(7);
    list.fill(first);

    // Draw a shadow over half a surface and half the background
    first = list.corners(100, 200, 20, 28);
    list.surface(8);
    list.fill(first);
    first = list.corners(150, 250, 20, 28);
    list.shadow(9);
    list.fill(first);

    Drawn drawn = draw_list(list.words, level_state(half_level, background));
    expect_frame(
        drawn,
        [&](int x, int y) -> std::string {
            bool shaded = inside(x, y, 100, 200, 4, 12) || inside(x, y, 150, 200, 20, 28);
            bool lit = inside(x, y, 300, 400, 4, 12) || inside(x, y, 500, 600, 4, 12) ||
                       inside(x, y, 100, 150, 20, 28);
            bool bit = shaded || inside(x, y, 600, 700, 20, 28) || inside(x, y, 200, 250, 20, 28);
            uint64_t bits = drawn.at(x, y);
            if (((bits >> 27) & 1) != (shaded || lit))
                return "cover " + std::to_string((bits >> 27) & 1);
            if (((bits & stencil_bit) != 0) != bit)
                return "stencil " + std::to_string((bits >> 28) & 1);
            uint32_t expected = shaded ? 0x7F7F7F : (lit ? 0xFFFFFF : background);
            return drawn.rgb(x, y) == expected ? "" : "rgb " + rgb_text(drawn.rgb(x, y));
        },
        "list order");
}

// SHADOW_LEVEL

MTEST(group, level_reset_value)
{
    model::RenderState state;
    CHECK(model::RenderState::valid(shadow_level), "SHADOW_LEVEL is render state");
    CHECK_EQ(rgb_text(state.read(shadow_level)), "101010");
    CHECK_EQ(state.read(0x000), 0u);
    CHECK_EQ(state.read(0x004), 0u);

    Pair pair;
    pair.line[10] = covered(lit_color, 127, 1, 500, 1);
    pair.line[20] = covered(lit_color, 127, 1, 500, 0);
    pair.line[30] = stencil_bit;
    pair.below = pair.line;
    std::vector<uint32_t> rgb = pair.post(state);
    expect_rgb(rgb, 10, half_rgb, "reset level");
    expect_rgb(rgb, 20, lit_rgb, "no stencil");
    expect_rgb(rgb, 30, 0, "uncovered");

    // Read register 0x0015 after reset and after a frame start without a list
    model::Engine engine(engine_options("level_reset"));
    model::RegisterValue value = engine.read_register(0x15);
    CHECK(value.known, "read after reset known");
    CHECK_EQ(rgb_text(value.value), "101010");
    execute(engine, "sync\n");
    value = engine.read_register(0x15);
    CHECK(value.known, "read after a frame start known");
    CHECK_EQ(rgb_text(value.value), "101010");
    CHECK_EQ(rgb_text(engine.read_register(0x10).value), "000000");
}

MTEST(group, level_above_32)
{
    Pair pair;
    pair.line[10] = covered(lit_color, 127, 1, 500, 1);
    pair.below = pair.line;

    // 33 and 63 act as 32 and leave the lit color
    for (uint32_t level : {0x202020u, 0x212121u, 0x3F3F3Fu}) {
        model::RenderState state = level_state(level);
        CHECK_EQ_AT(rgb_text(state.read(shadow_level)), rgb_text(level), "read back");
        expect_rgb(pair.post(state), 10, lit_rgb, "level " + rgb_text(level));
    }

    // Red 32, green 8 and blue 63: (127, 66 * 8 >> 5, 4)
    expect_rgb(pair.post(level_state(0x20083F)), 10, 0x7F1004, "level 20083f");

    // 31 is not 32: (127 * 31 >> 5, 66 * 31 >> 5, 4 * 31 >> 5)
    expect_rgb(pair.post(level_state(0x1F1F1F)), 10, 0x7B3F03, "level 1f1f1f");
}

MTEST(group, level_zero)
{
    const uint32_t background = 0x123456;
    Pair pair;
    pair.line[10] = covered(lit_color, 127, 1, 500, 1);
    pair.line[20] = covered(lit_color, 127, 1, 500, 0);
    pair.line[30] = stencil_bit;
    pair.below = pair.line;
    std::vector<uint32_t> rgb = pair.post(level_state(0, background));
    expect_rgb(rgb, 10, 0x000000, "level 0");
    expect_rgb(rgb, 20, lit_rgb, "no stencil");
    expect_rgb(rgb, 30, background, "uncovered");

    // Green 31 alone: (0, 66 * 31 >> 5, 0)
    expect_rgb(pair.post(level_state(0x001F00)), 10, 0x003F00, "level 001f00");
}

MTEST(group, level_in_list)
{
    // Draw a surface over [100, 300) x [8, 24) and a shadow on its right half
    Writer list;
    int first = list.corners(100, 300, 8, 24);
    list.surface(1);
    list.fill(first);
    first = list.corners(200, 300, 8, 24);
    list.shadow(2);
    list.fill(first);
    std::string data = list_data_script(list.words);

    // List A keeps the reset level. List B writes SHADOW_LEVEL and BG_COLOR and is still building at
    // the next frame start. List C writes nothing, then a write outside a list is refused, and list D
    // writes every bit.
    std::string script = "sync\nlist_start\nreg_write 10 102030\n" + data + "list_end\nwait_complete\nsync\n";
    script += "reg_read 15\nframes 1\n";
    script += "list_start\nreg_write 15 80808\nreg_write 10 302010\n" + data + "sync\nreg_read 15\nframes 1\n";
    script += "list_end\nwait_complete\nsync\nreg_read 15\nframes 1\n";
    script += "list_start\n" + data + "list_end\nwait_complete\nsync\nreg_read 15\nframes 1\n";
    script += "reg_write 15 1f1f1f\nreg_read 2\nreg_read 15\n";
    script += "list_start\nreg_write 15 ffffffff\n" + data + "list_end\nwait_complete\nsync\nreg_read 15\nframes 1\n";
    std::string dir;
    if (!run_script("level_in_list", script, frame_lines, 93, dir))
        return;

    std::vector<std::string> reads = read_lines(dir + "/reads.txt");
    CHECK_EQ(reads.size(), 7u);
    if (reads.size() == 7) {
        CHECK_EQ_AT(reads[0], "00101010", "after list A");
        CHECK_EQ_AT(reads[1], "00101010", "list B building");
        CHECK_EQ_AT(reads[2], "00080808", "after list B");
        CHECK_EQ_AT(reads[3], "00080808", "after list C");
        CHECK_EQ_AT(std::stoul(reads[4], nullptr, 16) & 0x100u, 0x100u, "write outside a list");
        CHECK_EQ_AT(reads[5], "00080808", "after the refused write");
        CHECK_EQ_AT(reads[6], "003f3f3f", "after list D");
    }

    // Level 16 halves 255 to 127, level 8 gives 63, and 63 acts as 32
    const struct {
        uint32_t background;
        uint32_t shade;
        const char *what;
    } frames[] = {{0x102030, 0x7F7F7F, "list A"},
                  {0x102030, 0x7F7F7F, "list B pending"},
                  {0x302010, 0x3F3F3F, "list B"},
                  {0x302010, 0x3F3F3F, "list C"},
                  {0x302010, 0xFFFFFF, "list D"}};
    for (int capture = 0; capture < 5; ++capture) {
        std::vector<uint32_t> rgb;
        bool complete = read_frame(dir, capture, frame_lines, rgb);
        CHECK_EQ_AT(complete, true, frames[capture].what);
        if (!complete)
            continue;
        int wrong = 0;
        std::string first;
        for (int y = 0; y < frame_lines; ++y)
            for (int x = 0; x < 800; ++x) {
                uint32_t expected = frames[capture].background;
                if (inside(x, y, 100, 200, 8, 24))
                    expected = 0xFFFFFF;
                else if (inside(x, y, 200, 300, 8, 24))
                    expected = frames[capture].shade;
                uint32_t actual = rgb[static_cast<size_t>(y) * 800 + x];
                if (actual != expected && ++wrong == 1)
                    first = "(" + std::to_string(x) + ", " + std::to_string(y) + ") " + rgb_text(actual) +
                            " against " + rgb_text(expected);
            }
        CHECK_EQ_AT(wrong, 0, std::string(frames[capture].what) + (wrong ? ", first " + first : std::string()));
    }
}

// Later post-processing steps

MTEST(group, edge_marking_beside_shadow)
{
    model::RenderState state = level_state(half_level, 0x000010);
    state.edge_control = 1;
    state.edge_color[2] = 0xA0B0C0;
    Pair pair;

    // Shade the right neighbour in the same polygon: no edge either way
    pair.line[100] = covered(lit_color, 127, 1, 500, 0, 2);
    pair.line[101] = covered(lit_color, 127, 1, 500, 1, 2);
    pair.line[102] = covered(lit_color, 127, 1, 500, 0, 2);

    // Shade an edge pixel, which takes the edge color as it is
    pair.line[200] = covered(lit_color, 127, 1, 500, 1, 2);
    pair.line[201] = covered(lit_color, 127, 2, 400, 0);

    // Set the bit on an uncovered neighbour, which stays uncovered, so the edge stays
    pair.line[300] = covered(lit_color, 127, 1, 500, 0, 2);
    pair.line[301] = stencil_bit;
    pair.below = pair.line;
    pair.below[301] = 0;

    std::vector<uint32_t> rgb = pair.post(state);
    expect_rgb(rgb, 100, lit_rgb, "beside a shaded pixel of its own polygon");
    expect_rgb(rgb, 101, half_rgb, "shaded pixel inside its polygon");
    expect_rgb(rgb, 200, 0xA0B0C0, "shaded edge pixel");
    expect_rgb(rgb, 300, 0xA0B0C0, "beside an uncovered pixel with the bit");
    expect_rgb(rgb, 301, 0x000010, "uncovered pixel with the bit");
}

MTEST(group, antialiasing_beside_shadow)
{
    // C = (127, 66, 4); a white neighbour at i = 255 lights to 255 and shades to 127
    model::RenderState state = level_state(half_level, 0x000040);
    state.edge_control = 2;
    Pair pair;

    // h only, r shaded: (3C + 127) >> 2 = (127, 81, 34)
    pair.line[300] = covered(lit_color, 127, 1, 500, 0);
    pair.line[301] = covered(white, 255, 2, 500, 1);

    // v only, d shaded: the same blend
    pair.line[400] = covered(lit_color, 127, 1, 500, 0);
    pair.line[401] = covered(lit_color, 127, 1, 500, 0);

    // Both, p and r shaded, d not: (2 * (63, 33, 2) + 127 + 255) >> 2 = (127, 112, 96)
    pair.line[500] = covered(lit_color, 127, 1, 500, 1);
    pair.line[501] = covered(white, 255, 2, 500, 1);

    // Shade r and d in the same polygon: no blend
    pair.line[600] = covered(lit_color, 127, 1, 500, 0);
    pair.line[601] = covered(lit_color, 127, 1, 500, 1);

    // Shade p inside its polygon, which keeps its shade
    pair.line[650] = covered(lit_color, 127, 1, 500, 1);
    pair.line[651] = covered(lit_color, 127, 1, 500, 0);

    // Set the bit on an uncovered r, whose background stays unshaded: (3C + (0, 0, 64)) >> 2 = (95, 49, 19)
    pair.line[700] = covered(lit_color, 127, 1, 500, 0);
    pair.line[701] = stencil_bit;

    pair.below = pair.line;
    pair.below[400] = covered(white, 255, 2, 500, 1);
    pair.below[500] = covered(white, 255, 3, 500, 0);
    pair.below[600] = covered(lit_color, 127, 1, 500, 1);

    std::vector<uint32_t> rgb = pair.post(state);
    expect_rgb(rgb, 300, 0x7F5122, "h only, r shaded");
    expect_rgb(rgb, 400, 0x7F5122, "v only, d shaded");
    expect_rgb(rgb, 500, 0x7F7060, "both, p and r shaded");
    expect_rgb(rgb, 600, lit_rgb, "shaded neighbours of its own polygon");
    expect_rgb(rgb, 650, half_rgb, "shaded pixel inside its polygon");
    expect_rgb(rgb, 700, 0x5F3113, "uncovered r with the bit");
}

MTEST(group, fog_after_shading)
{
    // FOG_START 10000 and shift 6 put depth 8192 at index 28, density 64 of 128
    model::RenderState state = level_state(half_level);
    state.fog_control = 1 | (6 << 8);
    state.fog_start = 10000;
    state.fog_color = 0xFFFFFF;
    state.fog_table[28] = 64;
    Pair pair;
    pair.line[10] = covered(lit_color, 127, 1, 8192, 1, 0, 1);
    pair.line[20] = covered(lit_color, 127, 1, 8192, 0, 0, 1);
    pair.line[30] = covered(lit_color, 127, 1, 8192, 1, 0, 0);
    pair.below = pair.line;
    std::vector<uint32_t> rgb = pair.post(state);

    // ((63, 33, 2) * 64 + 255 * 64) >> 7 = (159, 144, 128); fogging first would give (95, 80, 64)
    expect_rgb(rgb, 10, 0x9F9080, "shaded, then fogged");
    expect_rgb(rgb, 20, 0xBFA081, "fogged, no stencil");
    expect_rgb(rgb, 30, half_rgb, "shaded, fog bit clear");
}

} // namespace mtest

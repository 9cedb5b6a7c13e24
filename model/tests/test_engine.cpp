// Host side, list state and whole-frame tests

#include <cstdio>
#include <filesystem>
#include <set>
#include <sstream>

#include "bridge.h"

namespace mtest {
namespace {

const char *const group = "engine";

// Scene: render state writes, texture bursts and one list
struct Scene {
    std::vector<std::pair<uint32_t, uint32_t>> registers;
    std::vector<std::pair<uint32_t, std::vector<uint64_t>>> textures;
    std::vector<uint32_t> list;

    // Render state writes go after LIST_START, because the log takes them only while a list is building
    std::string script() const
    {
        std::string out;
        for (const auto &burst : textures)
            for (size_t at = 0; at < burst.second.size(); at += 32) {
                out += "tex_data " + hex(burst.first + at);
                for (size_t k = at; k < burst.second.size() && k < at + 32; ++k)
                    out += " " + hex(burst.second[k]);
                out += "\n";
            }
        out += "list_start\n";
        for (const auto &write : registers)
            out += "reg_write " + hex(write.first) + " " + hex(write.second) + "\n";
        return out + list_data_script(list) + "list_end\n";
    }

    void apply(ref::RenderState &state, std::vector<uint64_t> &texture) const
    {
        for (const auto &write : registers)
            state.write(write.first, write.second);
        texture.resize(model::TEXTURE_WORDS, 0);
        for (const auto &burst : textures)
            for (size_t k = 0; k < burst.second.size(); ++k)
                texture[(burst.first + k) & 0x7FFFF] = burst.second[k];
    }
};

// One triangle in the default view over lines 0 to 38, so it shows in a short frame too
std::vector<uint32_t> plain_list(int shift = 0)
{
    std::vector<uint32_t> list;
    add_vertex(list, -500 + shift, 610, 1000, 0, 0, 0, 0, -127);
    add_vertex(list, 500 + shift, 610, 1000, 0, 0, 0, 0, -127);
    add_vertex(list, shift, 500, 1000, 0, 0, 0, 0, -127);
    add_triangle(list, 0, 1, 2);
    return list;
}

// A list with render state writes after its LIST_START
std::string list_with_writes(const std::string &writes, const std::vector<uint32_t> &words)
{
    return "list_start\n" + writes + list_data_script(words) + "list_end\n";
}

std::vector<model::Command> parse(const std::string &text)
{
    std::istringstream in(text);
    std::vector<model::Command> commands;
    std::string error;
    bool ok = model::parse_script(in, commands, error);
    CHECK(ok, "script parses: " + error);
    return commands;
}

void execute(model::Engine &engine, const std::string &text)
{
    for (const model::Command &command : parse(text))
        engine.execute(command);
}

model::Options engine_options(const std::string &name, int lines = 48, int lines_total = 93)
{
    model::Options options;
    options.lines = lines;
    options.lines_total = lines_total;
    options.out_dir = output_dir() + "/" + name;
    std::filesystem::remove_all(options.out_dir);
    std::filesystem::create_directories(options.out_dir);
    return options;
}

uint32_t read(const model::Engine &engine, uint32_t address, const std::string &context)
{
    model::RegisterValue value = engine.read_register(address);
    CHECK(value.known, context + ": register " + hex(address) + " known");
    return value.value;
}

// Compare a captured frame with the reference, reporting the first few differing pixels
void compare_frame(const std::string &dir, int capture, int lines, const std::vector<uint32_t> &expected,
                   const std::string &context)
{
    std::vector<uint32_t> rgb;
    bool complete = read_frame(dir, capture, lines, rgb);
    CHECK(complete, context + ": frame file has every pixel");
    if (!complete)
        return;
    int wrong = 0;
    for (size_t k = 0; k < rgb.size(); ++k) {
        if (rgb[k] == expected[k])
            continue;
        if (++wrong <= 4)
            note(context + ": pixel (" + std::to_string(k % 800) + ", " + std::to_string(k / 800) + ") model " +
                 hex(rgb[k]) + ", expected " + hex(expected[k]));
    }
    CHECK_EQ_AT(wrong, 0, context + ": differing pixels");
}

std::vector<uint32_t> reference_frame(const Scene &scene, const std::vector<uint32_t> &list, int lines,
                                      ref::Frame *result = nullptr)
{
    ref::RenderState state;
    std::vector<uint64_t> texture;
    scene.apply(state, texture);
    ref::List parsed;
    CHECK(ref::build_list(list, lines, parsed), "reference list builds");
    ref::Frame frame;
    ref::render_frame(&parsed, state, texture, lines, frame);
    if (result)
        *result = frame;
    return frame.rgb;
}

std::vector<uint64_t> random_words(std::mt19937_64 &random, size_t count)
{
    std::vector<uint64_t> words(count);
    for (uint64_t &word : words)
        word = random();
    return words;
}

// Every texel format, wrap and clamp, alpha test, near clipping, lighting and every post step
Scene feature_scene()
{
    std::mt19937_64 random(61);
    Scene scene;
    scene.registers = {{0x10, 0x203040}, {0x11, 0x808080}, {0x12, 0x0F01}, {0x13, 1200000}, {0x14, 3},
                       {0x18, 0x000000}, {0x19, 0xFF0000}, {0x1A, 0x00FF00}, {0x1B, 0x0000FF}};
    for (uint32_t k = 0; k < 32; ++k) {
        scene.registers.push_back({0x20 + k, 40 + 7 * k});
        scene.registers.push_back({0x40 + k, 6 * k});
    }
    for (uint32_t k = 0; k < 256; ++k)
        scene.registers.push_back({0x100 + k, static_cast<uint32_t>(random() & 0xFFFF)});

    // Address bits above 18 are ignored, and a burst that runs past word 0x7FFFF continues at 0
    scene.textures = {{0x1000, random_words(random, 1024)},
                      {0x2000, random_words(random, 64)},
                      {0x883000, random_words(random, 32)},
                      {0x7FFF0, random_words(random, 20)}};

    // Light with ambient 64 and diffuse 191 from above and in front
    std::vector<uint32_t> &list = scene.list;
    list.push_back((0x03u << 24) | (64u << 8) | 191u);
    list.push_back((static_cast<uint32_t>(8192) << 16) | 0u);
    list.push_back(static_cast<uint32_t>(-8192 & 0xFFFF));

    // Floor, 16-bit 64 x 64 wrapped, fogged, its near end clipped
    add_texture(list, 1, 0, 0, 3, 3, 0, 0, 0x1000);
    add_material(list, 0, 1, 0, 0, 0, 0);
    add_vertex(list, -3000, -800, 40, 0, 0, 0, 127, 0);
    add_vertex(list, 3000, -800, 40, 4096, 0, 0, 127, 0);
    add_vertex(list, 3000, -800, 4000, 4096, 16000, 0, 127, 0);
    add_vertex(list, -3000, -800, 4000, 0, 16000, 0, 127, 0);
    add_triangle(list, 0, 1, 2);
    add_material(list, 0, 1, 0, 0, 0, 1);
    add_triangle(list, 0, 2, 3);

    // 8-bit card with alpha test, u clamped
    add_texture(list, 2, 1, 0, 2, 1, 0, 1, 0x2000);
    add_material(list, 0, 0, 2, 0, 0, 2);
    add_vertex(list, -1500, -800, 1500, -160, 0, 0, 0, -127);
    add_vertex(list, 0, 1200, 1500, 256, 512, 0, 0, -127);
    add_vertex(list, 1500, -800, 1500, 672, 0, 0, 0, -127);
    add_triangle(list, 4, 5, 6);

    // 4-bit toon polygon in bank 3, v clamped, tilted in depth
    add_texture(list, 3, 0, 1, 1, 2, 3, 0, 0x3000);
    add_material(list, 1, 1, 1, 0, 0, 3);
    add_vertex(list, -2500, 0, 900, 0, -100, -90, 0, -90);
    add_vertex(list, -500, 1500, 2500, 400, 300, 0, 90, -90);
    add_vertex(list, -300, -500, 1200, 200, 700, 60, -60, -60);
    add_triangle(list, 7, 8, 9);

    // Untextured triangle past the left, right and top edges
    add_texture(list, 0, 0, 0, 0, 0, 0, 0, 0);
    add_material(list, 0, 1, 3, 0, 0, 4);
    add_vertex(list, -6000, 1000, 2000, 0, 0, 30, 40, -100);
    add_vertex(list, 6000, 1200, 2200, 0, 0, -30, 40, -100);
    add_vertex(list, 0, 2500, 1800, 0, 0, 0, 100, -60);
    add_triangle(list, 10, 12, 11);
    add_material(list, 0, 1, 3, 0, 0, 5);
    add_triangle(list, 10, 11, 12);

    // Culled faces and a triangle behind the near plane
    add_material(list, 0, 0, 0, 1, 0, 6);
    add_triangle(list, 4, 6, 5);
    add_material(list, 0, 0, 0, 0, 1, 7);
    add_triangle(list, 4, 5, 6);
    add_material(list, 0, 0, 0, 0, 1, 8);
    add_vertex(list, 0, 0, 63);
    add_vertex(list, 100, 0, 10);
    add_vertex(list, 0, 100, -50);
    add_triangle(list, 13, 14, 15);

    // Two coplanar triangles of equal depth: the later one wins. The second texture
    // sits at the top of memory and its block rows wrap past word 0x7FFFF.
    add_material(list, 0, 0, 0, 0, 0, 9);
    add_texture(list, 1, 0, 0, 0, 0, 0, 0, 0x1000);
    add_vertex(list, 800, 300, 1100, 0, 0, 0, 0, -127);
    add_vertex(list, 1800, 400, 1100, 640, 0, 0, 0, -127);
    add_vertex(list, 1200, -400, 1100, 320, 640, 0, 0, -127);
    add_triangle(list, 16, 17, 18);
    add_texture(list, 1, 1, 1, 0, 0, 0, 0, 0x7FFFC);
    add_material(list, 0, 0, 0, 0, 0, 10);
    add_triangle(list, 16, 17, 18);
    return scene;
}

// 64 full-width quads, each nearer than the one before, in the top 40 lines: far more work than
// the first pairs can take, and the dropped spans are the nearest ones
Scene overload_scene()
{
    std::mt19937_64 random(63);
    Scene scene;
    scene.registers = {{0x10, 0x000000}};
    scene.textures = {{0x1000, random_words(random, 1024)}};
    std::vector<uint32_t> &list = scene.list;
    for (int k = 0; k < 64; ++k) {
        int z = 1300 - 4 * k;
        int u = 256 + 64 * k;
        add_vertex(list, -2 * z, 700, z, 0, 0);
        add_vertex(list, 2 * z, 700, z, u, 0);
        add_vertex(list, 2 * z, 500 - k, z, u, 512);
        add_vertex(list, -2 * z, 500 - k, z, 0, 512);
        add_material(list, 0, 0, k % 4, 0, 0);
        add_texture(list, (k % 2) ? 1 : 0, 0, 0, 3, 3, 0, 0, 0x1000);
        add_triangle(list, 4 * k, 4 * k + 1, 4 * k + 2);
        add_triangle(list, 4 * k, 4 * k + 2, 4 * k + 3);
    }
    return scene;
}

// Records 1 to 128 from line 10 to 40 and a record 0 that starts at subpixel row late_sy
std::vector<uint32_t> eviction_list(int late_sy)
{
    std::vector<uint32_t> list;
    add_flat_view(list);
    add_vertex(list, -1200, 3841 - late_sy, 0);
    add_vertex(list, 1400, 3841 - late_sy, 0);
    add_vertex(list, 100, 3841 - 648, 0);
    add_triangle(list, 0, 1, 2);
    for (int n = 1; n <= 128; ++n) {
        add_vertex(list, -2000 + 3 * n, 3841 - 160, 0);
        add_vertex(list, 2000 - 2 * n, 3841 - 160, 0);
        add_vertex(list, n, 3841 - 648, 0);
        add_triangle(list, 3 * n, 3 * n + 1, 3 * n + 2);
    }
    return list;
}

// Ledger lines of capture 0: pair J pipeline K release R free F start S finish F deadline D
// kept N dropped M walker W interference I, then span J LINE START END DEADLINE DROPPED WORDS
void ledger_lines(const std::string &dir, std::vector<std::vector<std::string>> &pair_lines,
                  std::vector<std::vector<std::string>> &span_lines)
{
    bool inside = false;
    for (const std::string &line : read_lines(dir + "/ledger.txt")) {
        std::istringstream in(line);
        std::vector<std::string> fields;
        std::string field;
        while (in >> field)
            fields.push_back(field);
        if (fields.empty())
            continue;
        if (fields[0] == "capture")
            inside = fields.size() > 1 && fields[1] == "0000";
        else if (fields[0] == "frame")
            inside = false;
        else if (inside && fields[0] == "pair")
            pair_lines.push_back(fields);
        else if (inside && fields[0] == "span")
            span_lines.push_back(fields);
    }
}

const char *const overload_script = "wait_complete\nsync\nframes 1\nsync\nreg_read 2\nreg_read 4\nreg_read 3\n";

} // namespace

// Pending-write log

MTEST(group, log_applies_at_swap)
{
    model::Engine engine(engine_options("log_swap"));
    execute(engine, "sync\n" + list_with_writes("reg_write 10 112233 445566\nreg_write 1a 00abcd\n", plain_list()));
    CHECK_EQ(read(engine, 0x10, "list building"), 0u);
    CHECK_EQ(engine.displayed().bg_color, 0u);
    execute(engine, "wait_complete\n");
    CHECK_EQ(read(engine, 0x10, "list complete"), 0u);
    CHECK_EQ(read(engine, 0x11, "list complete"), 0u);
    execute(engine, "sync\n");
    CHECK_EQ(read(engine, 0x10, "after the swap"), 0x112233u);
    CHECK_EQ(read(engine, 0x11, "after the swap"), 0x445566u);
    CHECK_EQ(read(engine, 0x1A, "after the swap"), 0xABCDu);
    CHECK_EQ(read(engine, 0x09, "after the swap"), 1u);

    // Only FOG_COLOR written: BG_COLOR keeps its displayed value
    execute(engine, list_with_writes("reg_write 11 778899\n", plain_list(10)) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "second swap"), 0x112233u);
    CHECK_EQ(read(engine, 0x11, "second swap"), 0x778899u);
    CHECK_EQ(read(engine, 0x1A, "second swap"), 0xABCDu);
    CHECK_EQ(read(engine, 0x09, "second swap"), 2u);

    // Two writes to one entry apply in arrival order
    execute(engine, list_with_writes("reg_write 10 1\nreg_write 10 2\n", plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "third swap"), 2u);
}

MTEST(group, log_discarded_with_bad_list)
{
    model::Engine engine(engine_options("log_discard"));
    execute(engine, "sync\n" + list_with_writes("reg_write 10 112233\n", plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "first swap"), 0x112233u);

    // The write before the parse error goes with the bad list
    execute(engine, "list_start\nreg_write 10 aabbcc\nlist_data 09000000\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::bad));
    execute(engine, "list_end\nsync\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::bad));
    CHECK_EQ(read(engine, 0x10, "bad list"), 0x112233u);
    CHECK_EQ(read(engine, 0x09, "bad list"), 1u);
    CHECK_EQ(read(engine, 0x02, "bad list") & 4u, 4u);

    // The next good list applies only its own writes
    execute(engine, list_with_writes("reg_write 11 010203\n", plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "next good list"), 0x112233u);
    CHECK_EQ(read(engine, 0x11, "next good list"), 0x010203u);
    CHECK_EQ(read(engine, 0x09, "next good list"), 2u);
}

MTEST(group, log_ignores_writes_outside_a_list)
{
    // The log takes render state writes only while a list is building: writes while the back
    // list is idle, complete or bad never reach the display
    model::Engine engine(engine_options("log_outside"));
    execute(engine, "sync\nreg_write 10 111111\n" + list_with_writes("reg_write 11 222222\n", plain_list()) +
                        "wait_complete\nreg_write 12 f01\nsync\n");
    CHECK_EQ(read(engine, 0x09, "first swap"), 1u);
    CHECK_EQ(read(engine, 0x11, "written while building"), 0x222222u);
    CHECK_EQ(read(engine, 0x10, "written while idle"), 0u);
    CHECK_EQ(read(engine, 0x12, "written while complete"), 0u);
    execute(engine, "list_start\nlist_data 07000000 00004001\nreg_write 13 333333\nlist_end\n" +
                        list_script(plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x09, "second swap"), 2u);
    CHECK_EQ(read(engine, 0x13, "written while bad"), 0u);
}

MTEST(group, log_overflow)
{
    // 512 pending palette writes fill the log; the 513th write (BG_COLOR) is dropped
    model::Engine engine(engine_options("log_overflow"));
    std::string writes;
    for (int pass = 0; pass < 2; ++pass)
        for (int k = 0; k < 256; ++k)
            writes += "reg_write " + hex(0x100 + k) + " " + hex(pass * 0x1000 + k) + "\n";
    writes += "reg_write 10 abcdef\n";
    execute(engine, "sync\n" + list_with_writes(writes, plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x02, "overflow") & 0x100u, 0x100u);
    CHECK_EQ(read(engine, 0x10, "overflow"), 0u);
    CHECK_EQ(read(engine, 0x100, "overflow"), 0x1000u);
    CHECK_EQ(read(engine, 0x1FF, "overflow"), 0x10FFu);
}

MTEST(group, render_state_masks)
{
    model::Engine engine(engine_options("masks"));
    execute(engine, "sync\n" +
                        list_with_writes("reg_write 10 ffffffff ffffffff ffffffff ffffffff ffffffff\n"
                                         "reg_write 18 ffffffff\nreg_write 20 ffffffff\nreg_write 40 ffffffff\n"
                                         "reg_write 100 ffffffff\n",
                                         plain_list()) +
                        "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "BG_COLOR"), 0xFFFFFFu);
    CHECK_EQ(read(engine, 0x11, "FOG_COLOR"), 0xFFFFFFu);
    CHECK_EQ(read(engine, 0x12, "FOG_CTRL"), 0x1F01u);
    CHECK_EQ(read(engine, 0x13, "FOG_START"), 0xFFFFFFu);
    CHECK_EQ(read(engine, 0x14, "EDGE_CTRL"), 0x3u);
    CHECK_EQ(read(engine, 0x18, "EDGE_COLOR"), 0xFFFFFFu);
    CHECK_EQ(read(engine, 0x20, "TOON"), 0xFFu);
    CHECK_EQ(read(engine, 0x40, "FOG_TABLE"), 0xFFu);
    CHECK_EQ(read(engine, 0x100, "PALETTE"), 0xFFFFu);
    CHECK_EQ(read(engine, 0x00, "ID"), 0x50494C31u);

    // Reset values and drained FIFOs
    CHECK_EQ(read(engine, 0x05, "CREDIT"), (128u << 16) | 1024u);
    CHECK_EQ(read(engine, 0x07, "IRQ_ENABLE"), 1u);
    CHECK_EQ(read(engine, 0x0A, "WATCHDOG"), 8u);
    CHECK_EQ(read(engine, 0x01, "STATUS") & 0x30u, 0x10u);
    CHECK_EQ(read(engine, 0x08, "FRAMES"), 2u);
}

// List states

MTEST(group, list_states)
{
    model::Engine engine(engine_options("states"));
    execute(engine, "sync\n");
    CHECK_EQ(read(engine, 0x01, "after reset") & 7u, 0u);
    CHECK_EQ(read(engine, 0x01, "after reset") & 8u, 0u);
    execute(engine, "list_start\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::building));
    execute(engine, list_data_script(plain_list()) + "list_end\nwait_complete\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::complete));
    CHECK_EQ(read(engine, 0x01, "complete") & 7u, 4u);

    // LIST_START while a complete list waits is refused, and its data is ignored
    const model::ListHalf *before = engine.front_list();
    std::vector<uint32_t> bigger = plain_list();
    std::vector<uint32_t> extra = plain_list(100);
    for (size_t k = 0; k < 12; ++k)
        bigger.push_back(extra[k]);
    add_triangle(bigger, 3, 4, 5);
    execute(engine, list_script(bigger) + "sync\n");
    CHECK_EQ(read(engine, 0x02, "refused start") & 0x80u, 0x80u);
    CHECK_EQ(read(engine, 0x09, "first swap"), 1u);
    CHECK(engine.front_list() != before, "the waiting list swapped in");
    CHECK(engine.front_list() && engine.front_list()->records.size() == 1, "the refused list data was ignored");
    CHECK_EQ(read(engine, 0x01, "after swap") & 7u, 0u);
    CHECK_EQ(read(engine, 0x01, "after swap") & 8u, 8u);

    // A bad list never completes and never swaps; the front list is drawn again
    const model::ListHalf *front = engine.front_list();
    execute(engine, "reg_write 2 1ff\nlist_start\nlist_data 07000000 00004001\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::bad));
    execute(engine, "list_end\nsync\nsync\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::bad));
    CHECK_EQ(read(engine, 0x01, "bad") & 7u, 2u);
    CHECK_EQ(read(engine, 0x02, "bad") & 4u, 4u);
    CHECK_EQ(read(engine, 0x09, "bad"), 1u);
    CHECK(engine.front_list() == front, "front list kept");

    // LIST_START leaves the bad state
    execute(engine, list_script(plain_list(50)) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x09, "recovered"), 2u);
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::idle));

    // List data outside a list is ignored and sets the parse bit
    execute(engine, "reg_write 2 1ff\nlist_data 04000000 00010001 00000000 00000000\nsync\n");
    CHECK_EQ(read(engine, 0x02, "data outside a list") & 4u, 4u);
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::idle));
    CHECK_EQ(read(engine, 0x09, "data outside a list"), 2u);
}

MTEST(group, pause_holds_drain)
{
    // A clk_mem reset after a pause straight after LIST_END finds the list draining
    model::Engine held(engine_options("pause_held"));
    execute(held, "sync\n" + list_script(plain_list()) + "pause 7\nreset_domain 2\nsync\n");
    CHECK_EQ(static_cast<int>(held.back_state()), static_cast<int>(model::BackState::bad));
    CHECK_EQ(read(held, 0x01, "held") & 0xFu, 2u);
    CHECK_EQ(read(held, 0x02, "held"), 0x40u);
    CHECK_EQ(read(held, 0x09, "held"), 0u);
    CHECK(held.front_list() == nullptr, "the held list never swapped");

    // A clk_render reset in the pause leaves the list to complete and swap
    model::Engine render(engine_options("pause_render"));
    execute(render, "sync\n" + list_script(plain_list()) + "pause 7\nreset_domain 1\nreset_domain 2\nsync\n");
    CHECK_EQ(read(render, 0x02, "clk_render, then clk_mem reset"), 0x40u);
    execute(render, "sync\n" + list_script(plain_list()) + "pause 7\nreset_domain 1\nsync\n");
    CHECK_EQ(read(render, 0x09, "clk_render reset alone"), 1u);
    CHECK_EQ(read(render, 0x01, "clk_render reset alone") & 0xFu, 8u);

    // Without the pause, or with a command before it, the list is complete at the reset
    for (const char *between : {"", "reg_read 1\npause 7\n", "wait_complete\npause 7\n"}) {
        model::Engine complete(engine_options("pause_not_held"));
        execute(complete, "sync\n" + list_script(plain_list()) + between + "reset_domain 2\nsync\n");
        std::string context = std::string("reset after '") + between + "'";
        CHECK_EQ(read(complete, 0x02, context), 0u);
        CHECK_EQ(read(complete, 0x09, context), 1u);
    }

    // A pause in the lead that spans exactly one frame start runs it, so the next sync returns at once
    model::Engine lead(engine_options("pause_lead"));
    execute(lead, "sync\npause 1000\nsync\n");
    CHECK_EQ(read(lead, 0x08, "pause of 4,096 us"), 2u);
    CHECK_EQ(read(lead, 0x02, "pause of 4,096 us"), 0u);

    // A pause of three frame periods expires a watchdog of two
    model::Engine watchdog(engine_options("pause_watchdog"));
    execute(watchdog, "sync\nreg_write a 2\npause 2300\nsync\n");
    CHECK_EQ(read(watchdog, 0x02, "pause of 8,960 us") & 8u, 8u);
    CHECK_EQ(read(watchdog, 0x08, "pause of 8,960 us"), 4u);
}

MTEST(group, pause_undecided)
{
    // In the tail the next frame start may come at once, and a second pause has no known place
    const char *scripts[] = {"sync\nframes 1\npause 1\n", "sync\npause 1\npause 1\n",
                             "sync\nreg_write a 2\nsync\npause 1000\n"};
    for (const char *script : scripts) {
        std::string path = output_dir() + "/pause_undecided.hs";
        {
            std::ofstream file(path);
            file << script;
        }
        model::Options options = engine_options("pause_undecided");
        CHECK_EQ_AT(model::run_model(options, path), 2, std::string("model exit code for '") + script + "'");
    }
}

MTEST(group, missed_swap_redraws)
{
    // Frames 0 and 1 show list A. List B is still building at the next frame start, so
    // frame 2 redraws A whole; B swaps in for frame 3.
    Scene scene_a;
    scene_a.registers = {{0x10, 0x102030}, {0x14, 3}, {0x18, 0xFFFFFF}};
    scene_a.list = plain_list();
    std::vector<uint32_t> list_b = plain_list(200);
    std::string script = "sync\n" + scene_a.script() + "wait_complete\nsync\nframes 2\n";
    script += "list_start\n" + list_data_script(list_b) + "sync\nframes 1\nlist_end\nwait_complete\nsync\nframes 1\n";
    std::string dir;
    if (!run_script("missed_swap", script, 48, 93, dir))
        return;
    std::vector<std::string> frames = read_lines(dir + "/frames.txt");
    CHECK_EQ(frames.size(), 4u);
    for (const std::string &line : frames)
        CHECK(line.find("exact") != std::string::npos, "frame defined: " + line);
    std::vector<uint32_t> frame_a = reference_frame(scene_a, scene_a.list, 48);
    std::vector<uint32_t> frame_b = reference_frame(scene_a, list_b, 48);
    compare_frame(dir, 0, 48, frame_a, "frame 0, list A");
    compare_frame(dir, 1, 48, frame_a, "frame 1, list A redrawn");
    compare_frame(dir, 2, 48, frame_a, "frame 2, list B not complete");
    compare_frame(dir, 3, 48, frame_b, "frame 3, list B");
    CHECK(frame_a != frame_b, "the two lists differ on screen");
}

// Whole frames against the reference

MTEST(group, feature_frame)
{
    Scene scene = feature_scene();
    std::string dir;
    if (!run_script("features", "sync\n" + scene.script() + "wait_complete\nsync\nframes 1\nsync\nreg_read 2\n", 480,
                    525, dir))
        return;
    ref::Frame frame;
    std::vector<uint32_t> expected = reference_frame(scene, scene.list, 480, &frame);
    compare_frame(dir, 0, 480, expected, "feature frame");
    note("reference: " + std::to_string(frame.spans) + " spans, " + std::to_string(frame.kept) + " kept");
    std::vector<std::string> reads = read_lines(dir + "/reads.txt");
    CHECK_EQ(reads.size(), 1u);
    if (!reads.empty())
        CHECK_EQ(reads[0], "00000000");

    // Count what each polygon left on screen, by the ID that its MATERIAL record gives it.
    // Polygons 4 and 9 are hidden by their equal-depth successors, 6 and 7 are culled and 8
    // is behind the near plane.
    std::vector<int> by_id(16, 0);
    for (const auto &line : frame.lines)
        for (const ref::Pixel &p : line)
            if (p.cover && p.id < 16)
                ++by_id[p.id];
    std::string counts;
    for (int id = 0; id < 11; ++id)
        counts += " " + std::to_string(by_id[id]);
    note("reference pixels by polygon ID:" + counts);
    for (int id : {0, 1, 2, 3, 5, 10})
        CHECK(by_id[id] > 0, "polygon " + std::to_string(id) + " on screen");
    for (int id : {4, 6, 7, 8, 9})
        CHECK(by_id[id] == 0, "polygon " + std::to_string(id) + " not on screen");
}

MTEST(group, feature_frame_short)
{
    // The same scene in a 48-line frame of 93 lines
    Scene scene = feature_scene();
    std::string dir;
    if (!run_script("features_short", "sync\n" + scene.script() + "wait_complete\nsync\nframes 2\n", 48, 93, dir))
        return;
    std::vector<uint32_t> expected = reference_frame(scene, scene.list, 48);
    std::set<uint32_t> colors(expected.begin(), expected.end());
    CHECK(colors.size() > 50, "the top lines of the scene are not plain");
    compare_frame(dir, 0, 48, expected, "short feature frame");
    compare_frame(dir, 1, 48, expected, "short feature frame redrawn");
}

MTEST(group, time_overflow_frame)
{
    Scene scene = overload_scene();
    std::string dir;
    if (!run_script("overload", "sync\n" + scene.script() + overload_script, 480, 525, dir))
        return;
    ref::Frame frame;
    std::vector<uint32_t> expected = reference_frame(scene, scene.list, 480, &frame);
    compare_frame(dir, 0, 480, expected, "overload frame");
    CHECK(frame.time_overflow, "the reference drops spans");
    note("reference: " + std::to_string(frame.spans) + " spans, " + std::to_string(frame.kept) +
         " kept, time-first-line " + std::to_string(frame.time_line));
    std::vector<std::vector<std::string>> pair_lines, span_lines;
    ledger_lines(dir, pair_lines, span_lines);
    CHECK_EQ(pair_lines.size(), frame.pairs.size());
    size_t span_count = 0;
    for (const auto &charges : frame.charges)
        span_count += charges.size();
    CHECK_EQ(span_lines.size(), span_count);
    for (size_t j = 0; j < pair_lines.size() && j < frame.pairs.size(); ++j) {
        const std::vector<std::string> &fields = pair_lines[j];
        const ref::PairResult &expected_pair = frame.pairs[j];
        std::string at = "ledger pair " + std::to_string(j);
        CHECK_EQ_AT(fields.size(), 22u, at);
        if (fields.size() != 22)
            continue;
        CHECK_EQ_AT(std::stoll(fields[1]), static_cast<int64_t>(j), at);
        CHECK_EQ_AT(std::stoll(fields[3]), static_cast<int64_t>(j % 4), at);
        CHECK_EQ_AT(std::stoll(fields[5]), expected_pair.release, at);
        CHECK_EQ_AT(std::stoll(fields[7]), expected_pair.free, at);
        CHECK_EQ_AT(std::stoll(fields[9]), expected_pair.start, at);
        CHECK_EQ_AT(std::stoll(fields[11]), expected_pair.finish, at);
        CHECK_EQ_AT(std::stoll(fields[13]), expected_pair.deadline, at);
        CHECK_EQ_AT(std::stoll(fields[15]), static_cast<int64_t>(expected_pair.kept), at);
        CHECK_EQ_AT(std::stoll(fields[17]), static_cast<int64_t>(frame.charges[j].size()) - expected_pair.kept, at);
        CHECK_EQ_AT(std::stoll(fields[19]), expected_pair.walker, at);
        CHECK_EQ_AT(std::stoll(fields[21]), expected_pair.interference, at);
    }
    size_t index = 0;
    for (size_t j = 0; j < frame.pairs.size(); ++j) {
        for (size_t k = 0; k < frame.charges[j].size() && index < span_lines.size(); ++k, ++index) {
            const std::vector<std::string> &fields = span_lines[index];
            const ref::PairResult &expected_pair = frame.pairs[j];
            std::string at = "ledger pair " + std::to_string(j) + " span " + std::to_string(k);
            CHECK_EQ_AT(fields.size(), 8u, at);
            if (fields.size() != 8)
                continue;
            CHECK_EQ_AT(std::stoll(fields[1]), static_cast<int64_t>(j), at);
            CHECK_EQ_AT(std::stoll(fields[2]), frame.charges[j][k].line, at);
            if (expected_pair.span_start[k] >= 0) {
                CHECK_EQ_AT(fields[3], std::to_string(expected_pair.span_start[k]), at);
                CHECK_EQ_AT(fields[4], std::to_string(expected_pair.span_end[k]), at);
            } else {
                CHECK_EQ_AT(fields[3], "-", at);
                CHECK_EQ_AT(fields[4], "-", at);
            }
            CHECK_EQ_AT(std::stoll(fields[5]), expected_pair.deadline, at);
            CHECK_EQ_AT(std::stoll(fields[6]), static_cast<int64_t>(static_cast<int>(k) >= expected_pair.kept), at);
            if (expected_pair.span_start[k] >= 0)
                CHECK_EQ_AT(std::stoll(fields[7]), frame.charges[j][k].words, at);
        }
    }

    std::vector<std::string> reads = read_lines(dir + "/reads.txt");
    CHECK_EQ(reads.size(), 3u);
    if (reads.size() == 3) {
        CHECK_EQ(std::stoul(reads[0], nullptr, 16) & 0x30u, 0x20u);
        CHECK_EQ(std::stoul(reads[1], nullptr, 16), static_cast<unsigned long>(frame.time_line));
        CHECK_EQ(reads[2], "00000000");
    }
}

MTEST(group, ledger_file_words_after_drop)
{
    // WORDS is the charge w_s of the span, also on the lines after the first drop of a pair,
    // which show "- -" for their start and end
    Scene scene = overload_scene();
    std::string dir;
    if (!run_script("overload_words", "sync\n" + scene.script() + overload_script, 480, 525, dir))
        return;
    ref::Frame frame;
    reference_frame(scene, scene.list, 480, &frame);
    std::vector<std::vector<std::string>> pair_lines, span_lines;
    ledger_lines(dir, pair_lines, span_lines);
    size_t index = 0;
    int after_drop = 0, textured_after_drop = 0;
    for (size_t j = 0; j < frame.pairs.size(); ++j) {
        for (size_t k = 0; k < frame.charges[j].size() && index < span_lines.size(); ++k, ++index) {
            if (frame.pairs[j].span_start[k] >= 0 || span_lines[index].size() != 8)
                continue;
            ++after_drop;
            textured_after_drop += frame.charges[j][k].words > 0;
            CHECK_EQ_AT(std::stoll(span_lines[index][7]), frame.charges[j][k].words,
                        "ledger pair " + std::to_string(j) + " span " + std::to_string(k));
        }
    }
    note(std::to_string(after_drop) + " span lines after a first drop, " + std::to_string(textured_after_drop) +
         " of them textured");
    CHECK(textured_after_drop > 0, "textured spans after a drop");
}

MTEST(group, range_overflow_frame)
{
    // List A is walker/active_limit_odd_line_eviction (range line 21), list B has its late
    // record on line 20. The line register is loaded only while the sticky bit is clear.
    Scene scene_a;
    scene_a.registers = {{0x10, 0x000020}};
    scene_a.list = eviction_list(336);
    std::vector<uint32_t> list_b = eviction_list(320);
    std::string script = "sync\n" + scene_a.script() + "wait_complete\nsync\nframes 1\nsync\nreg_read 2\nreg_read 3\n";
    script += list_script(list_b) + "wait_complete\nsync\nframes 1\nsync\nreg_read 3\n";
    script += "reg_write 2 10\nsync\nreg_read 2\nreg_read 3\n";
    std::string dir;
    if (!run_script("range", script, 480, 525, dir))
        return;
    ref::Frame frame_a, frame_b;
    compare_frame(dir, 0, 480, reference_frame(scene_a, scene_a.list, 480, &frame_a), "list A");
    compare_frame(dir, 1, 480, reference_frame(scene_a, list_b, 480, &frame_b), "list B");
    CHECK_EQ(frame_a.range_line, 21);
    CHECK_EQ(frame_b.range_line, 20);
    std::vector<std::string> reads = read_lines(dir + "/reads.txt");
    CHECK_EQ(reads.size(), 5u);
    if (reads.size() == 5) {
        CHECK_EQ(std::stoul(reads[0], nullptr, 16) & 0x10u, 0x10u);
        CHECK_EQ(reads[1], "00000015");
        CHECK_EQ(reads[2], "00000015");
        CHECK_EQ(std::stoul(reads[3], nullptr, 16) & 0x10u, 0x10u);
        CHECK_EQ(reads[4], "00000014");
    }
}

MTEST(group, w1c_meets_frame_start)
{
    // A clear in the cycle of the set leaves IRQ_STATUS set; a clear after it wins
    model::Engine engine(engine_options("w1c_irq"));
    execute(engine, "sync\n");
    engine.write_register_at_frame_start(0x06, 1);
    CHECK_EQ(read(engine, 0x06, "clear with the frame start"), 1u);
    execute(engine, "reg_write 6 1\n");
    CHECK_EQ(read(engine, 0x06, "clear after the frame start"), 0u);

    // List A sets ERROR bit 4 with range line 21 and list B reports line 20 in
    // every frame it is drawn. A clear in the cycle of B's report lets it load
    // its line; a clear after the report leaves the bit clear and line 21.
    model::Engine range(engine_options("w1c_range"));
    execute(range, "sync\n" + list_script(eviction_list(336)) + "wait_complete\nsync\nframes 1\nsync\n");
    CHECK_EQ(read(range, 0x02, "list A") & 0x10u, 0x10u);
    CHECK_EQ(read(range, 0x03, "list A"), 21u);
    execute(range, list_script(eviction_list(320)) + "wait_complete\nsync\nframes 1\n");
    CHECK_EQ(read(range, 0x03, "list B drawn, bit still set"), 21u);
    range.write_register_at_frame_start(0x02, 0x10);
    CHECK_EQ(read(range, 0x02, "clear with the report") & 0x10u, 0x10u);
    CHECK_EQ(read(range, 0x03, "clear with the report"), 20u);
    execute(range, "sync\nreg_write 2 10\n");
    CHECK_EQ(read(range, 0x02, "clear after the report") & 0x10u, 0u);
    CHECK_EQ(read(range, 0x03, "clear after the report"), 20u);
}

MTEST(group, watchdog)
{
    // The count reaches WATCHDOG (8) at the eighth frame start without a transfer; the
    // building list turns bad and its pending write goes with it
    model::Engine engine(engine_options("watchdog"));
    execute(engine, "sync\nlist_start\nreg_write 10 123456\nlist_data 04000000 00010001 00000000 00000000\n");
    execute(engine, "silent 7\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::building));
    execute(engine, "silent 1\n");
    CHECK_EQ(static_cast<int>(engine.back_state()), static_cast<int>(model::BackState::bad));
    CHECK_EQ(read(engine, 0x02, "expired") & 8u, 8u);

    // The first sync consumes the interrupt that silent left pending
    execute(engine, "sync\n" + list_script(plain_list()) + "wait_complete\nsync\n");
    CHECK_EQ(read(engine, 0x10, "after the watchdog"), 0u);
    CHECK_EQ(read(engine, 0x09, "after the watchdog"), 1u);

    // A complete list is kept; WATCHDOG 0 disables the count
    execute(engine, "reg_write 2 1ff\nreg_write a 0\n" + list_script(plain_list(40)) + "wait_complete\nsilent 20\n");
    CHECK_EQ(read(engine, 0x02, "disabled") & 8u, 0u);
    CHECK_EQ(read(engine, 0x09, "disabled"), 2u);
}

MTEST(group, palette_double_buffered)
{
    // The palette writes travel with the next list, which is still building when frame 1
    // starts, so frame 1 keeps the old palette. Frame 2 follows the swap and shows the new
    // entries with the unwritten ones unchanged.
    Scene scene = feature_scene();
    Scene changed = scene;
    std::string writes;
    for (uint32_t k = 0; k < 16; ++k) {
        changed.registers.push_back({0x100 + 16 * k, 0x7C00u | k});
        writes += "reg_write " + hex(0x100 + 16 * k) + " " + hex(0x7C00u | k) + "\n";
    }
    std::string script = "sync\n" + scene.script() + "wait_complete\nsync\nframes 1\n";
    script += "list_start\n" + writes + list_data_script(scene.list) + "sync\nframes 1\n";
    script += "list_end\nwait_complete\nsync\nframes 1\n";
    std::string dir;
    if (!run_script("palette", script, 480, 525, dir))
        return;
    std::vector<uint32_t> before = reference_frame(scene, scene.list, 480);
    std::vector<uint32_t> after = reference_frame(changed, scene.list, 480);
    CHECK(before != after, "the palette change shows");
    compare_frame(dir, 0, 480, before, "frame 0");
    compare_frame(dir, 1, 480, before, "frame 1, writes pending");
    compare_frame(dir, 2, 480, after, "frame 2, after the swap");
}

// Texture writes into live areas

MTEST(group, texture_host_errors)
{
    // The list reads the 8 x 8 16-bit texture at 0x100, words 0x100 to 0x10F
    Scene scene;
    std::mt19937_64 random(62);
    scene.textures = {{0x100, random_words(random, 16)}};
    add_texture(scene.list, 1, 0, 0, 0, 0, 0, 0, 0x100);
    std::vector<uint32_t> triangle = plain_list();
    scene.list.insert(scene.list.end(), triangle.begin(), triangle.end());

    std::vector<std::string> lines = {"sync"};
    auto append = [&lines](const std::string &text) {
        std::istringstream in(text);
        std::string line;
        while (std::getline(in, line))
            lines.push_back(line);
    };
    append(scene.script());
    append("wait_complete");
    lines.push_back("tex_data 10f 1");
    int waiting_line = static_cast<int>(lines.size());
    lines.push_back("tex_data 110 1");
    append("sync\nframes 1");
    lines.push_back("tex_data ff 2");
    lines.push_back("tex_data 100 3");
    int front_line = static_cast<int>(lines.size());
    append("frames 1\n" + list_script(scene.list) + "wait_complete");
    lines.push_back("tex_data 108 4");
    int both_line = static_cast<int>(lines.size());
    append("sync\nframes 1\nsync\nframes 1");
    std::string script;
    for (const std::string &line : lines)
        script += line + "\n";
    std::string dir;
    if (!run_script("host_errors", script, 48, 93, dir))
        return;

    // Header, then one line per live word: script line, word, list
    std::vector<std::string> errors;
    for (const std::string &line : read_lines(dir + "/host_errors.txt"))
        if (!line.empty() && line[0] != '#')
            errors.push_back(line);
    CHECK_EQ(errors.size(), 3u);
    auto split = [](const std::string &line) {
        std::istringstream in(line);
        std::vector<std::string> out;
        std::string field;
        while (in >> field)
            out.push_back(field);
        return out;
    };
    const struct {
        int line;
        uint32_t word;
        const char *list;
    } expected[] = {{waiting_line, 0x10F, "waiting"}, {front_line, 0x100, "front"}, {both_line, 0x108, "both"}};
    for (size_t k = 0; k < errors.size() && k < 3; ++k) {
        std::vector<std::string> parts = split(errors[k]);
        CHECK_EQ_AT(parts.size(), 3u, errors[k]);
        if (parts.size() != 3)
            continue;
        CHECK_EQ_AT(std::stoi(parts[0]), expected[k].line, errors[k]);
        CHECK_EQ_AT(std::stoul(parts[1], nullptr, 16), expected[k].word, errors[k]);
        bool both = parts[2] == "both" || (parts[2].find("front") != std::string::npos &&
                                         parts[2].find("waiting") != std::string::npos);
        if (std::string(expected[k].list) == "both")
            CHECK(both, errors[k]);
        else
            CHECK_EQ_AT(parts[2], expected[k].list, errors[k]);
    }

    // Frame 1 follows a write into the front list's texture, frame 2 a write into both lists'
    // texture before the swap that drew it; frame 3 follows a swap with no further write
    std::vector<std::string> frames = read_lines(dir + "/frames.txt");
    CHECK_EQ(frames.size(), 4u);
    if (frames.size() == 4) {
        CHECK(frames[1].find("undefined") != std::string::npos, frames[1]);
        CHECK(frames[3].find("exact") != std::string::npos, frames[3]);
    }
}

} // namespace mtest

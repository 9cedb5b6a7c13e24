// Conversions between model and reference values

#include "bridge.h"

#include <cstdio>
#include <filesystem>
#include <fstream>
#include <sstream>

namespace mtest {

model::ScreenVertex to_model(const ref::Screen &screen)
{
    model::ScreenVertex out;
    out.sx = static_cast<int32_t>(screen.sx);
    out.sy = static_cast<int32_t>(screen.sy);
    out.q = static_cast<uint32_t>(screen.q);
    out.u = static_cast<int32_t>(screen.u);
    out.v = static_cast<int32_t>(screen.v);
    out.i = static_cast<int32_t>(screen.i);
    return out;
}

model::ViewVertex to_model(const ref::View &view)
{
    model::ViewVertex out;
    out.xv = static_cast<int32_t>(view.xv);
    out.yv = static_cast<int32_t>(view.yv);
    out.zv = static_cast<int32_t>(view.zv);
    out.u = static_cast<int32_t>(view.u);
    out.v = static_cast<int32_t>(view.v);
    out.i = static_cast<int32_t>(view.i);
    return out;
}

model::Span to_model(const ref::Span &span)
{
    model::Span out;
    out.y = static_cast<uint32_t>(span.y);
    out.x_first = static_cast<uint32_t>(span.x_first);
    out.x_end = static_cast<uint32_t>(span.x_end);
    out.id = static_cast<uint32_t>(span.id);
    out.toon = span.toon;
    out.fog = span.fog;
    out.edge_index = span.edge_index;
    out.alpha_test = span.alpha_test;
    out.format = span.format;
    out.clamp_u = span.clamp_u;
    out.clamp_v = span.clamp_v;
    out.width_code = span.width_code;
    out.height_code = span.height_code;
    out.palette_bank = span.palette_bank;
    out.base = static_cast<uint32_t>(span.base);
    out.ps = span.ps;
    out.Q_start = span.start[0];
    out.dQdx = span.ddx[0];
    out.U_start = span.start[1];
    out.dUdx = span.ddx[1];
    out.V_start = span.start[2];
    out.dVdx = span.ddx[2];
    out.I_start = span.start[3];
    out.dIdx = span.ddx[3];
    return out;
}

ref::Span from_model(const model::Span &span)
{
    ref::Span out;
    out.y = span.y;
    out.x_first = span.x_first;
    out.x_end = span.x_end;
    out.id = span.id;
    out.toon = span.toon;
    out.fog = span.fog;
    out.edge_index = span.edge_index;
    out.alpha_test = span.alpha_test;
    out.format = span.format;
    out.clamp_u = span.clamp_u;
    out.clamp_v = span.clamp_v;
    out.width_code = span.width_code;
    out.height_code = span.height_code;
    out.palette_bank = span.palette_bank;
    out.base = span.base;
    out.ps = span.ps;
    out.start[0] = span.Q_start;
    out.ddx[0] = span.dQdx;
    out.start[1] = span.U_start;
    out.ddx[1] = span.dUdx;
    out.start[2] = span.V_start;
    out.ddx[2] = span.dVdx;
    out.start[3] = span.I_start;
    out.ddx[3] = span.dIdx;
    return out;
}

ref::Record from_model(const model::Record &record)
{
    ref::Record out;
    out.next = record.next;
    out.id = record.id;
    out.toon = record.toon;
    out.fog = record.fog;
    out.edge_index = record.edge_index;
    out.alpha_test = record.alpha_test;
    out.format = record.format;
    out.clamp_u = record.clamp_u;
    out.clamp_v = record.clamp_v;
    out.width_code = record.width_code;
    out.height_code = record.height_code;
    out.palette_bank = record.palette_bank;
    out.base = record.base;
    out.ps = record.ps;
    out.y_start = record.y_start;
    out.y_mid = record.y_mid;
    out.y_end = record.y_end;
    out.long_left = record.long_left;
    out.xA = record.xA;
    out.yA = record.yA;
    out.x_long = record.x_long;
    out.step_long = record.step_long;
    out.x_ab = record.x_ab;
    out.step_ab = record.step_ab;
    out.x_bc = record.x_bc;
    out.step_bc = record.step_bc;
    out.start[0] = record.Q_A;
    out.ddx[0] = record.dQdx;
    out.ddy[0] = record.dQdy;
    out.start[1] = record.U_A;
    out.ddx[1] = record.dUdx;
    out.ddy[1] = record.dUdy;
    out.start[2] = record.V_A;
    out.ddx[2] = record.dVdx;
    out.ddy[2] = record.dVdy;
    out.start[3] = record.I_A;
    out.ddx[3] = record.dIdx;
    out.ddy[3] = record.dIdy;
    return out;
}

model::TextureState texture_of(const ref::State &state)
{
    model::TextureState texture;
    texture.format = state.format;
    texture.clamp_u = state.clamp_u;
    texture.clamp_v = state.clamp_v;
    texture.width_code = state.width_code;
    texture.height_code = state.height_code;
    texture.palette_bank = state.palette_bank;
    texture.alpha_test = state.alpha_test;
    texture.base = static_cast<uint32_t>(state.base);
    return texture;
}

model::MaterialState material_of(const ref::State &state)
{
    model::MaterialState material;
    material.toon = state.toon;
    material.fog = state.fog;
    material.edge_index = state.edge_index;
    material.cull_back = state.cull_back;
    material.cull_front = state.cull_front;
    material.polygon_id = static_cast<uint32_t>(state.polygon_id);
    return material;
}

void compare_view(const model::ViewVertex &actual, const ref::View &expected, const std::string &context)
{
    CHECK_EQ_AT(actual.xv, expected.xv, context);
    CHECK_EQ_AT(actual.yv, expected.yv, context);
    CHECK_EQ_AT(actual.zv, expected.zv, context);
    CHECK_EQ_AT(actual.u, expected.u, context);
    CHECK_EQ_AT(actual.v, expected.v, context);
    CHECK_EQ_AT(actual.i, expected.i, context);
}

void compare_record(const model::Record &actual, const ref::Record &expected, const std::string &context)
{
    CHECK_EQ_AT(actual.id, expected.id, context);
    CHECK_EQ_AT(actual.toon, expected.toon, context);
    CHECK_EQ_AT(actual.fog, expected.fog, context);
    CHECK_EQ_AT(actual.edge_index, expected.edge_index, context);
    CHECK_EQ_AT(actual.alpha_test, expected.alpha_test, context);
    CHECK_EQ_AT(actual.format, expected.format, context);
    CHECK_EQ_AT(actual.clamp_u, expected.clamp_u, context);
    CHECK_EQ_AT(actual.clamp_v, expected.clamp_v, context);
    CHECK_EQ_AT(actual.width_code, expected.width_code, context);
    CHECK_EQ_AT(actual.height_code, expected.height_code, context);
    CHECK_EQ_AT(actual.palette_bank, expected.palette_bank, context);
    CHECK_EQ_AT(actual.base, expected.base, context);
    CHECK_EQ_AT(actual.ps, expected.ps, context);
    CHECK_EQ_AT(actual.y_start, expected.y_start, context);
    CHECK_EQ_AT(actual.y_mid, expected.y_mid, context);
    CHECK_EQ_AT(actual.y_end, expected.y_end, context);
    CHECK_EQ_AT(actual.long_left, expected.long_left, context);
    CHECK_EQ_AT(actual.xA, expected.xA, context);
    CHECK_EQ_AT(actual.yA, expected.yA, context);
    CHECK_EQ_AT(actual.x_long, expected.x_long, context);
    CHECK_EQ_AT(actual.step_long, expected.step_long, context);
    CHECK_EQ_AT(actual.x_ab, expected.x_ab, context);
    CHECK_EQ_AT(actual.step_ab, expected.step_ab, context);
    CHECK_EQ_AT(actual.x_bc, expected.x_bc, context);
    CHECK_EQ_AT(actual.step_bc, expected.step_bc, context);
    CHECK_EQ_AT(actual.Q_A, expected.start[0], context);
    CHECK_EQ_AT(actual.dQdx, expected.ddx[0], context);
    CHECK_EQ_AT(actual.dQdy, expected.ddy[0], context);
    CHECK_EQ_AT(actual.U_A, expected.start[1], context);
    CHECK_EQ_AT(actual.dUdx, expected.ddx[1], context);
    CHECK_EQ_AT(actual.dUdy, expected.ddy[1], context);
    CHECK_EQ_AT(actual.V_A, expected.start[2], context);
    CHECK_EQ_AT(actual.dVdx, expected.ddx[2], context);
    CHECK_EQ_AT(actual.dVdy, expected.ddy[2], context);
    CHECK_EQ_AT(actual.I_A, expected.start[3], context);
    CHECK_EQ_AT(actual.dIdx, expected.ddx[3], context);
    CHECK_EQ_AT(actual.dIdy, expected.ddy[3], context);
}

void compare_span(const model::Span &actual, const ref::Span &expected, const std::string &context)
{
    CHECK_EQ_AT(actual.y, expected.y, context);
    CHECK_EQ_AT(actual.x_first, expected.x_first, context);
    CHECK_EQ_AT(actual.x_end, expected.x_end, context);
    CHECK_EQ_AT(actual.id, expected.id, context);
    CHECK_EQ_AT(actual.toon, expected.toon, context);
    CHECK_EQ_AT(actual.fog, expected.fog, context);
    CHECK_EQ_AT(actual.edge_index, expected.edge_index, context);
    CHECK_EQ_AT(actual.alpha_test, expected.alpha_test, context);
    CHECK_EQ_AT(actual.format, expected.format, context);
    CHECK_EQ_AT(actual.clamp_u, expected.clamp_u, context);
    CHECK_EQ_AT(actual.clamp_v, expected.clamp_v, context);
    CHECK_EQ_AT(actual.width_code, expected.width_code, context);
    CHECK_EQ_AT(actual.height_code, expected.height_code, context);
    CHECK_EQ_AT(actual.palette_bank, expected.palette_bank, context);
    CHECK_EQ_AT(actual.base, expected.base, context);
    CHECK_EQ_AT(actual.ps, expected.ps, context);
    CHECK_EQ_AT(actual.Q_start, expected.start[0], context);
    CHECK_EQ_AT(actual.dQdx, expected.ddx[0], context);
    CHECK_EQ_AT(actual.U_start, expected.start[1], context);
    CHECK_EQ_AT(actual.dUdx, expected.ddx[1], context);
    CHECK_EQ_AT(actual.V_start, expected.start[2], context);
    CHECK_EQ_AT(actual.dVdx, expected.ddx[2], context);
    CHECK_EQ_AT(actual.I_start, expected.start[3], context);
    CHECK_EQ_AT(actual.dIdx, expected.ddx[3], context);
}

// List words

uint32_t vertex_word0(int nx, int ny, int nz)
{
    return (0x04u << 24) | ((nx & 0xFFu) << 16) | ((ny & 0xFFu) << 8) | (nz & 0xFFu);
}

void add_vertex(std::vector<uint32_t> &list, int x, int y, int z, int u, int v, int nx, int ny, int nz)
{
    list.push_back(vertex_word0(nx, ny, nz));
    list.push_back(((static_cast<uint32_t>(y) & 0xFFFF) << 16) | (static_cast<uint32_t>(x) & 0xFFFF));
    list.push_back(((static_cast<uint32_t>(u) & 0xFFFF) << 16) | (static_cast<uint32_t>(z) & 0xFFFF));
    list.push_back(static_cast<uint32_t>(v) & 0xFFFF);
}

void add_triangle(std::vector<uint32_t> &list, int i0, int i1, int i2)
{
    list.push_back((0x07u << 24) | (i0 & 0x1FFF));
    list.push_back(((i2 & 0x1FFFu) << 13) | (i1 & 0x1FFFu));
}

static uint32_t pair16(int high, int low)
{
    return ((static_cast<uint32_t>(high) & 0xFFFF) << 16) | (static_cast<uint32_t>(low) & 0xFFFF);
}

void add_matrix(std::vector<uint32_t> &list, const int m[3][3], const int32_t t[3])
{
    list.push_back(0x02u << 24);
    list.push_back(pair16(m[0][1], m[0][0]));
    list.push_back(pair16(m[1][0], m[0][2]));
    list.push_back(pair16(m[1][2], m[1][1]));
    list.push_back(pair16(m[2][1], m[2][0]));
    list.push_back(static_cast<uint32_t>(m[2][2]) & 0xFFFF);
    for (int r = 0; r < 3; ++r)
        list.push_back(static_cast<uint32_t>(t[r]));
}

void add_texture(std::vector<uint32_t> &list, int format, int clamp_u, int clamp_v, int width_code, int height_code,
                 int bank, int alpha_test, uint32_t base)
{
    list.push_back((0x05u << 24) | (format & 3) | ((clamp_u & 1) << 2) | ((clamp_v & 1) << 3) |
                   ((width_code & 7) << 4) | ((height_code & 7) << 7) | ((bank & 15) << 10) |
                   ((alpha_test & 1) << 14));
    list.push_back(base & 0x7FFFF);
}

void add_material(std::vector<uint32_t> &list, int toon, int fog, int edge_index, int cull_back, int cull_front,
                  int polygon_id, int shadow)
{
    list.push_back((0x06u << 24) | (toon & 1) | ((fog & 1) << 1) | ((edge_index & 3) << 2) | ((cull_back & 1) << 4) |
                   ((cull_front & 1) << 5) | ((static_cast<uint32_t>(polygon_id) & 0x7FF) << 6) |
                   ((static_cast<uint32_t>(shadow) & 1) << 17));
}

void add_flat_view(std::vector<uint32_t> &list)
{
    const int identity[3][3] = {{4096, 0, 0}, {0, 4096, 0}, {0, 0, 4096}};
    const int32_t shift[3] = {0, 0, 16384};
    list.push_back((0x01u << 24) | 1024);
    add_matrix(list, identity, shift);
}

// Host scripts

std::string hex(uint64_t value)
{
    char text[24];
    std::snprintf(text, sizeof text, "%llx", static_cast<unsigned long long>(value));
    return text;
}

std::string list_data_script(const std::vector<uint32_t> &words)
{
    std::string out;
    for (size_t at = 0; at < words.size(); at += 64) {
        out += "list_data";
        for (size_t k = at; k < words.size() && k < at + 64; ++k)
            out += " " + hex(words[k]);
        out += "\n";
    }
    return out;
}

std::string list_script(const std::vector<uint32_t> &words)
{
    return "list_start\n" + list_data_script(words) + "list_end\n";
}

bool run_script(const std::string &name, const std::string &script, int lines, int lines_total, std::string &dir)
{
    dir = output_dir() + "/" + name;
    std::filesystem::remove_all(dir);
    std::filesystem::create_directories(dir);
    std::string path = dir + "/script.hs";
    {
        std::ofstream file(path);
        file << script;
    }
    model::Options options;
    options.lines = lines;
    options.lines_total = lines_total;
    options.out_dir = dir;
    int code = model::run_model(options, path);
    CHECK_EQ_AT(code, 0, "model exit code for " + name);
    return code == 0;
}

std::vector<std::string> read_lines(const std::string &path)
{
    std::vector<std::string> out;
    std::ifstream file(path);
    std::string line;
    while (std::getline(file, line))
        out.push_back(line);
    return out;
}

bool read_frame(const std::string &dir, int capture, int lines, std::vector<uint32_t> &rgb)
{
    char name[32];
    std::snprintf(name, sizeof name, "/frame_%04d.hex", capture);
    std::vector<std::string> text = read_lines(dir + name);
    rgb.clear();
    for (const std::string &line : text)
        rgb.push_back(static_cast<uint32_t>(std::stoul(line, nullptr, 16)));
    return static_cast<int>(rgb.size()) == lines * 800;
}

} // namespace mtest

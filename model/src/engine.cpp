// Whole-engine run: host side, frame control and outputs

#include "engine.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <filesystem>
#include <iostream>
#include <set>
#include <sstream>
#include <tuple>

namespace pilcomayo {

namespace {

const uint32_t ID_VALUE = 0x50494C31;
const size_t LOG_ENTRIES = 512;
const size_t LIST_BURST_MAX = 64;
const size_t LIST_FIFO_WORDS = 1024;
const size_t TEXTURE_BURST_MAX = 32;
const size_t TEXTURE_FIFO_WORDS = 128;

// Panel line period in microseconds, 1,056 pixel clocks of 30 ns
const double LINE_US = 1056 * 0.030;

const char *state_name(BackState state)
{
    switch (state) {
    case BackState::idle: return "idle";
    case BackState::building: return "building";
    case BackState::bad: return "bad";
    case BackState::draining: return "draining";
    case BackState::complete: return "complete";
    }
    return "?";
}

std::string frame_name(int index)
{
    char text[16];
    std::snprintf(text, sizeof text, "%04d", index);
    return text;
}

// Every texture word a list can read, whole texture rectangles
std::shared_ptr<const std::vector<bool>> live_words(const ListHalf &half)
{
    auto live = std::make_shared<std::vector<bool>>(TEXTURE_WORDS, false);
    std::set<std::tuple<uint32_t, uint32_t, uint32_t, uint32_t>> seen;
    for (const Record &r : half.records) {
        if (r.format == 0)
            continue;
        if (!seen.insert(std::make_tuple(r.base, r.format, r.width_code, r.height_code)).second)
            continue;
        BlockShape shape = block_shape(r.format);
        uint32_t count = ((8u << r.width_code) >> shape.width_log2) * ((8u << r.height_code) >> shape.height_log2);
        for (uint32_t n = 0; n < count && n < static_cast<uint32_t>(TEXTURE_WORDS); ++n)
            (*live)[(r.base + n) & (TEXTURE_WORDS - 1)] = true;
    }
    return live;
}

} // namespace

FrameResult walk_frame(const ListHalf *list, int lines, std::vector<std::vector<Span>> *spans_out,
                       std::vector<LedgerPair> *pairs_out, std::vector<std::vector<LedgerSpan>> *detail_out,
                       std::vector<std::vector<Span>> *charged_out, LedgerKind ledger_kind, int lines_total)
{
    FrameResult result;
    Walker walker;
    Ledger ledger;
    revised::Ledger revised_ledger;
    bool revised = ledger_kind == LedgerKind::revised;
    walker.begin_frame(list, lines);
    ledger.begin_frame();
    revised_ledger.begin_frame(lines, lines_total);
    int pairs = (lines + 1) / 2;
    if (spans_out)
        spans_out->assign(pairs, std::vector<Span>());
    if (pairs_out)
        pairs_out->assign(pairs, LedgerPair());
    if (detail_out)
        detail_out->assign(pairs, std::vector<LedgerSpan>());
    if (charged_out)
        charged_out->assign(pairs, std::vector<Span>());

    std::vector<Span> spans;
    for (int j = 0; j < pairs; ++j) {
        WalkCounts counts;
        LedgerPair summary;
        std::vector<LedgerSpan> *detail = detail_out ? &(*detail_out)[j] : nullptr;
        int kept = 0;
        if (!revised) {
            walker.walk_pair(j, spans, nullptr, &counts);
            kept = ledger.charge_pair(j, counts, spans, summary, detail);
        } else if (revised_ledger.may_walk(j)) {
            walker.walk_pair(j, spans, nullptr, &counts);
            kept = revised_ledger.charge_pair(j, counts, spans, summary, detail);
        } else {
            spans.clear();
            revised_ledger.charge_unwalked(j, summary);
        }
        result.spans += spans.size();
        result.kept += static_cast<uint64_t>(kept);
        if (pairs_out)
            (*pairs_out)[j] = summary;
        if (charged_out)
            (*charged_out)[j] = spans;
        if (spans_out) {
            spans.resize(static_cast<size_t>(kept));
            (*spans_out)[j] = spans;
        }
    }
    result.range_overflow = walker.range_overflow();
    result.range_line = walker.range_line();
    result.time_overflow = revised ? revised_ledger.time_overflow() : ledger.time_overflow();
    result.time_line = revised ? revised_ledger.time_line() : ledger.time_line();
    result.max_active = walker.max_active();
    return result;
}

void render_frame(const std::vector<std::vector<Span>> &spans, const RenderState &state, const uint64_t *texture,
                  int lines, FrameImage &image, std::vector<uint8_t> *touched)
{
    image.line_buffer.assign(static_cast<size_t>(lines) * PANEL_WIDTH, 0);
    image.rgb.assign(static_cast<size_t>(lines) * PANEL_WIDTH, 0);
    TexelCache caches[4];
    for (TexelCache &cache : caches)
        cache.touched = touched;
    for (size_t j = 0; j < spans.size(); ++j) {
        TexelCache &cache = caches[j & 3];
        for (const Span &span : spans[j])
            render_span(span, texture, state.palette, &cache, &image.line_buffer[span.y * PANEL_WIDTH]);
    }
    for (int k = 0; k < 4; ++k) {
        image.fragments[k] = caches[k].fragments;
        image.words[k] = caches[k].words;
    }
    for (int y = 0; y < lines; ++y) {
        const uint64_t *below = (y + 1 < lines) ? &image.line_buffer[(y + 1) * PANEL_WIDTH] : nullptr;
        post_line(state, &image.line_buffer[y * PANEL_WIDTH], below, &image.rgb[y * PANEL_WIDTH]);
    }
}

struct Engine::Job {
    int64_t frame = 0;
    std::shared_ptr<const ListHalf> list;
    RenderState state;
    FrameResult result;
    bool undefined = false;
    bool aborted = false;
    bool captured = false;
};

Engine::Engine(const Options &options) : options_(options), texture_(TEXTURE_WORDS, 0)
{
    namespace fs = std::filesystem;
    if (!options_.out_dir.empty()) {
        std::error_code code;
        fs::create_directories(options_.out_dir, code);
        fs::path out(options_.out_dir);
        reads_.open(out / "reads.txt");
        frames_file_.open(out / "frames.txt");
        ledger_.open(out / "ledger.txt");
        cache_.open(out / "cache.txt");
        load_.open(out / "load.txt");
        host_errors_.open(out / "host_errors.txt");
        if (!reads_ || !frames_file_ || !ledger_ || !cache_ || !load_ || !host_errors_)
            output_error_ = true;
        cache_ << "# capture frame pipeline fragments words\n";
        load_ << "# capture frame line offered kept\n";
        host_errors_ << "# script_line word list\n";
    }
    if (!options_.dump_dir.empty()) {
        std::error_code code;
        fs::create_directories(options_.dump_dir, code);
        fs::path dump(options_.dump_dir);
        dump_vertices_.open(dump / "vertices.hex");
        dump_records_.open(dump / "records.hex");
        dump_spans_.open(dump / "spans.hex");
        dump_lines_.open(dump / "lines.hex");
        dump_texture_.open(dump / "texture.hex");
        dump_state_.open(dump / "state.hex");
        if (!dump_vertices_ || !dump_records_ || !dump_spans_ || !dump_lines_ || !dump_texture_ || !dump_state_)
            output_error_ = true;
    }

    // The first render frame starts as the panel leaves reset
    frame_start();
}

Engine::~Engine() = default;

void Engine::warn(const std::string &text)
{
    std::string message = "script line " + std::to_string(command_line_) + ": " + text;
    warnings_.push_back(message);
    std::cerr << "warning: " << message << "\n";
}

bool Engine::run(const std::vector<Command> &commands)
{
    for (const Command &command : commands)
        execute(command);
    if (!options_.out_dir.empty()) {
        std::ofstream summary_file(std::filesystem::path(options_.out_dir) / "summary.txt");
        summary_file << summary();
        if (!summary_file)
            output_error_ = true;
    }
    for (std::ofstream *file : {&reads_, &frames_file_, &ledger_, &cache_, &load_, &host_errors_, &dump_vertices_,
                                &dump_records_, &dump_spans_, &dump_lines_, &dump_texture_, &dump_state_}) {
        if (file->is_open()) {
            file->flush();
            if (!*file)
                output_error_ = true;
        }
    }
    return !output_error_;
}

void Engine::execute(const Command &command)
{
    command_line_ = command.line;
    const std::vector<uint64_t> &args = command.args;

    // Only a read that does not wait for RDY can meet a clk_ctl reset that a
    // plain register write started
    bool reset_unseen = ctl_reset_unseen_;
    ctl_reset_unseen_ = false;

    // The model completes a list at LIST_END. A pause straight after it holds
    // the list draining through the pause and the resets that follow, so that
    // a clk_mem reset there turns it bad as on the engine.
    bool held = drain_held_ || (list_ended_ && command.kind == CommandKind::pause);
    drain_held_ = false;
    list_ended_ = false;

    switch (command.kind) {
    case CommandKind::reg_write:
        for (size_t n = 1; n < args.size(); ++n) {
            uint32_t address = static_cast<uint32_t>((args[0] + n - 1) & 0xFFFF);
            write_register(address, static_cast<uint32_t>(args[n]));
            if (address == 0x000B && (args[n] & 1))
                ctl_reset_unseen_ = true;
        }
        transfer_end();
        break;
    case CommandKind::reg_read_replay: {
        // Give every value that the shadow can hold during the replay: the
        // one before the swap, then the value after each entry of its log
        uint32_t address = static_cast<uint32_t>(args[0]);
        if (address < 0x0010 || address > 0x01FF || !RenderState::valid(address - 0x0010))
            throw ScriptError("line " + std::to_string(command.line) + ": reg_read_replay of " +
                              hex_digits(address, 4) + ", which is not render state");
        std::vector<uint32_t> values;
        RenderState state = before_swap_;
        values.push_back(state.read(address - 0x0010));
        for (const auto &entry : swap_log_) {
            if (entry.first != address - 0x0010)
                continue;
            state.write(entry.first, entry.second);
            uint32_t value = state.read(address - 0x0010);
            if (std::find(values.begin(), values.end(), value) == values.end())
                values.push_back(value);
        }
        for (size_t n = 0; n < values.size(); ++n)
            reads_ << (n == 0 ? "" : "/") << hex_digits(values[n], 8);
        reads_ << "\n";
        transfer_end();
        break;
    }
    case CommandKind::force_reg_read:
        if (reset_unseen) {
            reads_ << "z\n";
            transfer_end();
            ctl_reset_unseen_ = true;
            break;
        }
        [[fallthrough]];
    case CommandKind::reg_read: {
        RegisterValue value = read_register(static_cast<uint32_t>(args[0]));
        if (value.known)
            reads_ << hex_digits(value.value, 8) << "\n";
        else
            reads_ << "x\n";
        transfer_end();
        break;
    }
    case CommandKind::list_start:
        list_start();
        transfer_end();
        break;
    case CommandKind::list_data:
    case CommandKind::force_list_data:
        if (stall_burst())
            break;
        list_burst(args, 0);
        transfer_end();
        break;
    case CommandKind::list_end:
        list_end();
        list_ended_ = back_state_ == BackState::complete;
        transfer_end();
        break;
    case CommandKind::tex_data:
        if (stall_burst())
            break;
        texture_burst(static_cast<uint32_t>(args[0]), args, 1);
        transfer_end();
        break;
    case CommandKind::sync:
        if (!(irq_status_ & irq_enable_ & 1)) {
            if (!(irq_enable_ & 1))
                warn("sync with IRQ_ENABLE clear: IRQ_N never goes low on the hardware");
            frame_start();
        }
        irq_status_ &= ~1u;
        transfer_end();
        break;
    case CommandKind::wait_complete:
        if (back_state_ == BackState::complete)
            host_unsettled_ = false;
        else
            warn(std::string("wait_complete with the back list ") + state_name(back_state_) +
                 ": STATUS never shows complete on the hardware");
        transfer_end();
        break;
    case CommandKind::silent:
        if (watchdog_lost_line_ != 0 && watchdog_ != 0 && args[0] > 0)
            throw ScriptError("line " + std::to_string(command.line) + ": silent follows the stall or pause of line " +
                              std::to_string(watchdog_lost_line_) +
                              " without a transfer, and the watchdog count that it left is unknown");
        for (uint64_t n = 0; n < args[0]; ++n)
            frame_start();
        break;
    case CommandKind::cut_transfer:
        if (stall_burst())
            break;
        cut_transfer(args[0]);
        transfer_end();
        break;
    case CommandKind::stall_sclk:
        stall_armed_ = true;
        stall_us_ = args[0];
        stall_line_ = command.line;
        break;
    case CommandKind::reset_pin:
        pin_reset();
        break;
    case CommandKind::reset_domain:
        drain_held_ = held;
        write_register(0x000B, 1u << args[0]);
        drain_held_ = held && back_state_ == BackState::complete;
        transfer_end();
        break;
    case CommandKind::pause:
        pass_silence("pause", args[0], command.line);
        drain_held_ = held && back_state_ == BackState::complete;
        break;
    case CommandKind::frames:
        if (numbering_lost_line_ != 0 && args[0] > 0)
            throw ScriptError("line " + std::to_string(command.line) + ": the stall or pause of line " +
                              std::to_string(numbering_lost_line_) +
                              " spans an unknown number of render frame starts, so the render frame of this capture "
                              "is unknown");
        if (position_ != Position::tail && traffic_since_frame_start_)
            warn("frames after list or texture traffic without a sync: the first captured frame depends on timing");
        for (uint64_t n = 0; n < args[0]; ++n) {
            if (n == 0 && position_ != Position::tail && job_ && !job_->captured) {
                capture_job(*job_);
            } else {
                frame_start();
                capture_job(*job_);
            }
        }
        if (args[0] > 0)
            position_ = Position::tail;
        break;
    }
}

RegisterValue Engine::read_register(uint32_t address) const
{
    RegisterValue out;
    switch (address) {
    case 0x0000: out.value = ID_VALUE; break;
    case 0x0001:
        out.value = static_cast<uint32_t>(back_state_) | (front_ ? 1u << 3 : 0) | (1u << 4);
        out.known = !host_unsettled_;
        break;
    case 0x0002:
        out.value = error_;
        out.known = !host_unsettled_ && error_unknown_ == 0;
        break;
    case 0x0003:
        out.value = range_line_;
        out.known = range_line_known_;
        break;
    case 0x0004:
        out.value = time_line_;
        out.known = time_line_known_;
        break;
    case 0x0005:
        out.value = static_cast<uint32_t>(LIST_FIFO_WORDS) | (static_cast<uint32_t>(TEXTURE_FIFO_WORDS) << 16);
        out.known = !host_unsettled_;
        break;
    case 0x0006: out.value = irq_status_; break;
    case 0x0007: out.value = irq_enable_; break;
    case 0x0008:
        out.value = frames_;
        out.known = frames_known_;
        break;
    case 0x0009: out.value = swaps_; break;
    case 0x000A: out.value = watchdog_; break;
    default:
        if (address >= 0x0010 && address <= 0x01FF)
            out.value = displayed_.read(address - 0x0010);
        break;
    }
    return out;
}

void Engine::write_register(uint32_t address, uint32_t data)
{
    switch (address) {
    case 0x0002:
        error_ &= ~data;
        error_unknown_ &= ~data;
        break;
    case 0x0006: irq_status_ &= ~(data & 1); break;
    case 0x0007: irq_enable_ = data & 1; break;
    case 0x000A: watchdog_ = data & 0xFF; break;
    case 0x000B:
        if (data & 0x1F)
            domain_reset(data & 0x1F);
        break;
    default:
        if (address >= 0x0010 && address <= 0x01FF && RenderState::valid(address - 0x0010)) {
            if (back_state_ == BackState::building && log_.size() < LOG_ENTRIES)
                log_.emplace_back(address - 0x0010, data);
            else
                error_ |= ERROR_LOG_REFUSED;
        }
        break;
    }
}

void Engine::write_register_at_frame_start(uint32_t address, uint32_t data)
{
    write_register(address, data);
    frame_start();
}

void Engine::flush_list_dump(const ListHalf &half)
{
    if (options_.dump_dir.empty())
        return;
    std::string list = hex_digits(static_cast<uint64_t>(half.number), 4);
    for (size_t n = 0; n < half.vertices.size(); ++n)
        dump_vertices_ << list << ' ' << hex_digits(n, 4) << ' ' << pack_vertex(half.vertices[n]).hex() << '\n';
    for (size_t n = 0; n < half.records.size(); ++n)
        dump_records_ << list << ' ' << hex_digits(n, 4) << ' '
                      << hex_digits(static_cast<uint64_t>(half.records[n].y_start), 3) << ' '
                      << pack_record(half.records[n]).hex() << '\n';
}

void Engine::list_turns_bad()
{
    if (back_state_ == BackState::building || back_state_ == BackState::draining)
        flush_list_dump(builder_.half());
    back_state_ = BackState::bad;
    log_.clear();
}

void Engine::list_complete()
{
    flush_list_dump(builder_.half());
    auto half = std::make_shared<ListHalf>(std::move(builder_.half()));
    waiting_live_ = live_words(*half);
    waiting_ = half;
    back_state_ = BackState::complete;
}

void Engine::list_start()
{
    // A start is a command byte alone, as short as a register write, so it
    // does not count as traffic before frames
    host_unsettled_ = true;
    if (back_state_ == BackState::complete || back_state_ == BackState::draining) {
        error_ |= ERROR_START_REFUSED;
        refused_ = true;
        return;
    }
    if (back_state_ == BackState::building)
        flush_list_dump(builder_.half());
    refused_ = false;
    builder_.start(list_number_++, options_.lines);
    back_state_ = BackState::building;
}

void Engine::list_burst(const std::vector<uint64_t> &words, size_t first)
{
    host_unsettled_ = true;
    traffic_since_frame_start_ = true;

    // A burst beyond the limit is a framing error alone, because the port
    // stops writing the FIFO at the limit. The host waits for room before a
    // burst, so the model never overruns the FIFO.
    size_t count = words.size() - first;
    if (count == 0 || count > LIST_BURST_MAX) {
        error_ |= ERROR_PARSE;
        if (back_state_ == BackState::building && !refused_)
            list_turns_bad();
        return;
    }
    if (refused_ || back_state_ == BackState::bad)
        return;
    if (back_state_ != BackState::building) {
        error_ |= ERROR_PARSE;
        return;
    }
    for (size_t n = first; n < words.size(); ++n) {
        if (builder_.feed(static_cast<uint32_t>(words[n])) != ParseError::none) {
            error_ |= ERROR_PARSE;
            list_turns_bad();
            return;
        }
    }
}

void Engine::list_end()
{
    host_unsettled_ = true;
    traffic_since_frame_start_ = true;
    if (refused_ || back_state_ == BackState::bad)
        return;
    if (back_state_ != BackState::building) {
        error_ |= ERROR_PARSE;
        return;
    }
    if (builder_.finish() != ParseError::none) {
        error_ |= ERROR_PARSE;
        list_turns_bad();
        return;
    }
    list_complete();
}

void Engine::texture_burst(uint32_t address, const std::vector<uint64_t> &words, size_t first)
{
    host_unsettled_ = true;
    traffic_since_frame_start_ = true;
    size_t count = words.size() - first;
    if (count == 0 || count > TEXTURE_BURST_MAX) {
        error_ |= ERROR_PARSE;
        return;
    }
    for (size_t n = 0; n < count; ++n) {
        uint32_t word = (address + static_cast<uint32_t>(n)) & (TEXTURE_WORDS - 1);
        bool in_front = front_ && front_live_ && (*front_live_)[word];
        bool in_waiting = waiting_ && waiting_live_ && back_state_ == BackState::complete && (*waiting_live_)[word];
        if (in_front || in_waiting) {
            ++host_error_count_;
            host_errors_ << command_line_ << ' ' << hex_digits(word, 5) << ' '
                         << (in_front && in_waiting ? "front,waiting" : (in_front ? "front" : "waiting")) << '\n';
            mark_current_undefined();
            undefined_until_swap_ = true;
        }
        texture_[word] = words[first + n];
    }
}

void Engine::cut_transfer(uint64_t nibbles)
{
    host_unsettled_ = true;
    traffic_since_frame_start_ = true;
    if (nibbles == 0)
        return;

    // Whole zero words after the command byte arrive as a normal burst
    if (nibbles >= 2 && (nibbles - 2) % 8 == 0) {
        uint64_t count = (nibbles - 2) / 8;
        if (count >= 1 && count <= LIST_BURST_MAX) {
            std::vector<uint64_t> zeros(count, 0);
            list_burst(zeros, 0);
            return;
        }
    }
    error_ |= ERROR_PARSE;
    if (nibbles >= 2 && back_state_ == BackState::building && !refused_)
        list_turns_bad();
}

void Engine::mark_current_undefined()
{
    if (job_ && position_ != Position::tail)
        job_->undefined = true;
}

void Engine::domain_reset(uint32_t bits)
{
    host_unsettled_ = true;
    if (bits & 1) {
        error_ = 0;
        error_unknown_ = 0;
        range_line_ = 0;
        range_line_known_ = true;
        time_line_ = 0;
        time_line_known_ = true;
        irq_status_ = 0;
        irq_enable_ = 1;
        frames_ = 0;
        frames_known_ = true;
        swaps_ = 0;
        watchdog_ = 8;
        watchdog_count_ = 0;
        watchdog_lost_line_ = 0;
        if (back_state_ == BackState::building)
            flush_list_dump(builder_.half());
        back_state_ = BackState::idle;
        waiting_.reset();
        waiting_live_.reset();
        log_.clear();
        refused_ = false;
    }
    if ((bits & 0xE) && job_ && position_ != Position::tail) {
        job_->undefined = true;
        job_->aborted = true;
    }
    if (bits & 4) {
        bool held_complete = drain_held_ && back_state_ == BackState::complete;
        if (held_complete || back_state_ == BackState::building || back_state_ == BackState::draining) {
            if (held_complete) {
                waiting_.reset();
                waiting_live_.reset();
            }
            list_turns_bad();
            error_ |= ERROR_MEMORY_RESET;
        }
    }
    if (bits & 16) {
        if (back_state_ == BackState::building && !refused_)
            list_turns_bad();
    }
    if (bits & 8)
        frame_start();
}

void Engine::pin_reset()
{
    host_unsettled_ = true;
    if (back_state_ == BackState::building)
        flush_list_dump(builder_.half());
    error_ = 0;
    error_unknown_ = 0;
    range_line_ = 0;
    range_line_known_ = true;
    time_line_ = 0;
    time_line_known_ = true;
    irq_status_ = 0;
    irq_enable_ = 1;
    frames_ = 0;
    frames_known_ = true;
    swaps_ = 0;
    watchdog_ = 8;
    watchdog_count_ = 0;
    watchdog_lost_line_ = 0;
    stall_armed_ = false;
    back_state_ = BackState::idle;
    refused_ = false;
    front_.reset();
    front_live_.reset();
    waiting_.reset();
    waiting_live_.reset();
    log_.clear();
    displayed_ = RenderState();
    before_swap_ = RenderState();
    swap_log_.clear();
    undefined_until_swap_ = false;
    job_.reset();
    frame_start();
}

void Engine::watchdog_fire()
{
    error_ |= ERROR_WATCHDOG;
    if (back_state_ == BackState::building || back_state_ == BackState::draining || back_state_ == BackState::bad)
        list_turns_bad();
}

bool Engine::stall_burst()
{
    if (!stall_armed_)
        return false;
    stall_armed_ = false;
    bool expires = pass_silence("stall_sclk", stall_us_, stall_line_);

    // An expiry resets the serial side, so the burst is lost and its end
    // is never seen as a transfer
    if (expires) {
        host_unsettled_ = true;
        traffic_since_frame_start_ = true;
    }
    return expires;
}

// Run the frame starts that pass while the host is silent for us
// microseconds, placed by the script position. Returns whether the
// watchdog expires among them.
bool Engine::pass_silence(const char *command, uint64_t us, int line)
{
    // Measure the silence in frame periods of the run
    const double period_us = LINE_US * options_.lines_total;
    const double silence = static_cast<double>(us);
    const double periods = silence / period_us;
    char measure[128];
    std::snprintf(measure, sizeof measure, "%s %llx (%llu us, %.3f frame periods of %.2f us)", command,
                  static_cast<unsigned long long>(us), static_cast<unsigned long long>(us), periods, period_us);
    std::string where = "line " + std::to_string(line) + ": " + measure;

    // Decide the watchdog only with a whole frame period in hand
    bool expires = false;
    int64_t needed = 0;
    if (watchdog_ != 0) {
        needed = static_cast<int64_t>(watchdog_) - static_cast<int64_t>(watchdog_count_);
        if (periods >= static_cast<double>(needed) + 1.0)
            expires = true;
        else if (periods > static_cast<double>(needed) - 1.0)
            throw ScriptError(where + " is within one frame period of the " + std::to_string(needed) +
                              " frame starts that expire the watchdog");
    }

    // Bound the time to the next frame start from the script position, with
    // one line in hand where the position is not fixed by the script rules
    double first_min = 0.0;
    double first_max = 0.0;
    switch (position_) {
    case Position::lead:
        first_min = period_us - 33 * LINE_US;
        first_max = period_us;
        break;
    case Position::tail:
        first_min = 0.0;
        first_max = (options_.lines_total - 32 - options_.lines + 1) * LINE_US;
        break;
    case Position::inside:
        throw ScriptError(where + " follows an earlier stall or pause before any frame start or frames command, "
                                  "so its place in the frame is unknown");
    }
    auto starts = [&](double first) -> int64_t {
        return silence <= first ? 0 : static_cast<int64_t>(std::ceil((silence - first) / period_us));
    };
    int64_t most = starts(first_min);
    int64_t least = starts(first_max);
    if (least == 0 && most > 0)
        throw ScriptError(where + " may or may not span a render frame start");
    if ((expires && least < needed) || (!expires && watchdog_ != 0 && most >= needed))
        throw ScriptError(where + " leaves the watchdog undecided at this script position");

    // Let the frame starts pass; the watchdog expires among them when due
    for (int64_t n = 0; n < least; ++n)
        frame_start();
    position_ = Position::inside;
    if (most != least) {
        frames_known_ = false;
        numbering_lost_line_ = line;
        if (expires)
            watchdog_lost_line_ = line;
        int command_line = command_line_;
        command_line_ = line;
        warn(std::string(measure) + " spans " + std::to_string(least) + " or " + std::to_string(most) +
             " render frame starts: FRAMES reads x from here on");
        command_line_ = command_line;
    }
    return expires;
}

void Engine::apply_results(const Job &job)
{
    const FrameResult &r = job.result;
    struct Flag {
        bool overflow;
        int line;
        uint32_t bit;
        uint32_t *line_register;
        bool *line_known;
    };
    Flag flags[2] = {{r.range_overflow, r.range_line, ERROR_RANGE, &range_line_, &range_line_known_},
                     {r.time_overflow, r.time_line, ERROR_TIME, &time_line_, &time_line_known_}};
    for (Flag &flag : flags) {
        if (!flag.overflow)
            continue;
        bool known = !(error_unknown_ & flag.bit);
        bool set = known && (error_ & flag.bit);
        if (job.aborted) {
            // Part of an aborted frame may or may not have reached the overflow
            if (!set) {
                error_unknown_ |= flag.bit;
                *flag.line_known = false;
            }
        } else if (!known) {
            error_unknown_ &= ~flag.bit;
            error_ |= flag.bit;
            *flag.line_known = false;
        } else if (!set) {
            error_ |= flag.bit;
            *flag.line_register = static_cast<uint32_t>(flag.line);
            *flag.line_known = true;
        }
    }
}

void Engine::frame_start()
{
    if (job_)
        apply_results(*job_);

    // Swap a complete list
    if (back_state_ == BackState::complete) {
        front_ = waiting_;
        front_live_ = waiting_live_;
        waiting_.reset();
        waiting_live_.reset();
        before_swap_ = displayed_;
        swap_log_ = log_;
        for (const auto &entry : log_)
            displayed_.write(entry.first, entry.second);
        log_.clear();
        back_state_ = BackState::idle;
        ++swaps_;
        ++model_swaps_;
        undefined_until_swap_ = false;
    }

    // Count toward the watchdog
    if (watchdog_ != 0 && ++watchdog_count_ >= watchdog_) {
        watchdog_count_ = 0;
        watchdog_fire();
    }

    ++frames_;
    irq_status_ |= 1;

    job_.reset(new Job());
    job_->frame = next_frame_++;
    job_->list = front_;
    job_->state = displayed_;
    job_->undefined = undefined_until_swap_;
    job_->result = walk_frame(front_.get(), options_.lines, nullptr, nullptr, nullptr, nullptr, options_.ledger,
                              options_.lines_total);

    const FrameResult &r = job_->result;
    total_spans_ += r.spans;
    total_dropped_ += r.spans - r.kept;
    range_frames_ += r.range_overflow ? 1 : 0;
    time_frames_ += r.time_overflow ? 1 : 0;
    max_active_ = std::max(max_active_, r.max_active);
    ledger_ << "frame " << job_->frame << " list " << (front_ ? front_->number : -1) << " spans " << r.spans
            << " kept " << r.kept << " range_overflow " << r.range_overflow << " range_line " << r.range_line
            << " time_overflow " << r.time_overflow << " time_line " << r.time_line << "\n";

    position_ = Position::lead;
    host_unsettled_ = false;
    traffic_since_frame_start_ = false;
}

void Engine::capture_job(Job &job)
{
    std::vector<std::vector<Span>> spans;
    std::vector<LedgerPair> pairs;
    std::vector<std::vector<LedgerSpan>> detail;
    std::vector<std::vector<Span>> charged;
    walk_frame(job.list.get(), options_.lines, &spans, &pairs, &detail, &charged, options_.ledger,
               options_.lines_total);
    FrameImage image;
    std::vector<uint8_t> touched;
    if (!options_.dump_dir.empty())
        touched.assign(TEXTURE_WORDS, 0);
    render_frame(spans, job.state, texture_.data(), options_.lines, image,
                 options_.dump_dir.empty() ? nullptr : &touched);

    int index = captures_++;
    job.captured = true;
    bool exact = !job.undefined;
    std::string name = frame_name(index);
    frames_file_ << name << (exact ? " exact" : " undefined") << "\n";
    capture_map_.push_back("capture " + name + " render_frame " + std::to_string(job.frame) +
                           (exact ? " exact" : " undefined"));
    if (exact)
        ++exact_frames_;
    else
        ++undefined_frames_;

    // Frame images
    if (exact && !options_.out_dir.empty()) {
        namespace fs = std::filesystem;
        fs::path out(options_.out_dir);
        static const char digit[] = "0123456789abcdef";
        std::string text;
        text.reserve(image.rgb.size() * 7);
        for (uint32_t pixel : image.rgb) {
            for (int d = 5; d >= 0; --d)
                text.push_back(digit[(pixel >> (4 * d)) & 15]);
            text.push_back('\n');
        }
        std::ofstream hex(out / ("frame_" + name + ".hex"), std::ios::binary);
        hex << text;
        std::ofstream ppm(out / ("frame_" + name + ".ppm"), std::ios::binary);
        ppm << "P6\n" << PANEL_WIDTH << " " << options_.lines << "\n255\n";
        std::string bytes;
        bytes.reserve(image.rgb.size() * 3);
        for (uint32_t pixel : image.rgb) {
            bytes.push_back(static_cast<char>((pixel >> 16) & 0xFF));
            bytes.push_back(static_cast<char>((pixel >> 8) & 0xFF));
            bytes.push_back(static_cast<char>(pixel & 0xFF));
        }
        ppm << bytes;
        if (!hex || !ppm)
            output_error_ = true;
    }

    // Ledger detail
    if (ledger_.is_open()) {
        ledger_ << "capture " << name << " frame " << job.frame << "\n";
        for (size_t j = 0; j < pairs.size(); ++j) {
            const LedgerPair &p = pairs[j];
            ledger_ << "pair " << p.pair << " pipeline " << p.pipeline << " release " << p.release << " free "
                    << p.free << " start " << p.start << " finish " << p.finish << " deadline " << p.deadline
                    << " kept " << p.kept << " dropped " << p.dropped << " walker " << p.walker;
            if (options_.ledger == LedgerKind::revised)
                ledger_ << " older_deadline " << p.older_deadline << " fragments " << p.fragments << " words "
                        << p.words << " late " << p.late << " walked " << p.walked << "\n";
            else
                ledger_ << " interference " << p.interference << "\n";
            for (size_t n = 0; n < charged[j].size(); ++n) {
                const LedgerSpan &s = detail[j][n];
                ledger_ << "span " << j << ' ' << charged[j][n].y << ' ';
                if (s.evaluated && options_.ledger == LedgerKind::revised)
                    ledger_ << s.start << ' ' << (s.dropped ? std::string("-") : std::to_string(s.finish));
                else if (s.evaluated)
                    ledger_ << s.start << ' ' << s.end;
                else
                    ledger_ << "- -";
                ledger_ << ' ' << p.deadline << ' ' << (s.dropped ? 1 : 0) << ' ' << s.words << "\n";
            }
        }
    }

    // Smallest slack of a kept span
    if (exact)
        for (size_t j = 0; j < pairs.size(); ++j)
            for (size_t n = 0; n < detail[j].size(); ++n) {
                const LedgerSpan &s = detail[j][n];
                if (!s.evaluated || s.dropped)
                    continue;
                int64_t slack = s.slack;
                if (!slack_seen_ || slack < min_slack_) {
                    slack_seen_ = true;
                    min_slack_ = slack;
                    min_slack_line_ = static_cast<int>(charged[j][n].y);
                    min_slack_frame_ = job.frame;
                }
            }

    // Textured fragments per line, before and after the ledger's drops
    if (load_.is_open()) {
        std::vector<int64_t> offered(options_.lines, 0);
        std::vector<int64_t> kept(options_.lines, 0);
        for (size_t j = 0; j < charged.size(); ++j) {
            for (const Span &span : charged[j])
                if (span.format != 0 && span.y < offered.size())
                    offered[span.y] += static_cast<int64_t>(span.x_end) - span.x_first;
            for (const Span &span : spans[j])
                if (span.format != 0 && span.y < kept.size())
                    kept[span.y] += static_cast<int64_t>(span.x_end) - span.x_first;
        }
        for (int y = 0; y < options_.lines; ++y)
            load_ << name << ' ' << job.frame << ' ' << y << ' ' << offered[y] << ' ' << kept[y] << "\n";
    }

    // Cache statistics
    for (int k = 0; k < 4; ++k) {
        cache_ << name << ' ' << job.frame << ' ' << k << ' ' << image.fragments[k] << ' ' << image.words[k] << "\n";
        total_fragments_ += image.fragments[k];
        total_words_ += image.words[k];
    }

    // Interface vectors
    if (!options_.dump_dir.empty()) {
        std::string capture = hex_digits(static_cast<uint64_t>(index), 4);
        for (size_t j = 0; j < spans.size(); ++j) {
            std::string pair = hex_digits(j, 2);
            for (const Span &span : spans[j])
                dump_spans_ << capture << ' ' << pair << " 0 " << pack_span(span).hex() << '\n';
            BitVector end(SPAN_BITS);
            end.put(0, 8, j);
            dump_spans_ << capture << ' ' << pair << " 1 " << end.hex() << '\n';
        }
        std::string text;
        text.reserve(image.line_buffer.size() * 30);
        for (int y = 0; y < options_.lines; ++y) {
            std::string line = capture + ' ' + hex_digits(static_cast<uint64_t>(y), 3) + ' ';
            for (int x = 0; x < PANEL_WIDTH; ++x) {
                text += line;
                text += hex_digits(static_cast<uint64_t>(x), 3);
                text += ' ';
                text += hex_digits(image.line_buffer[y * PANEL_WIDTH + x], 16);
                text += '\n';
            }
        }
        dump_lines_ << text;

        for (uint32_t word = 0; word < static_cast<uint32_t>(TEXTURE_WORDS); ++word)
            if (touched[word])
                dump_texture_ << capture << ' ' << hex_digits(word, 5) << ' ' << hex_digits(texture_[word], 16) << '\n';
        for (uint32_t address = 0; address < static_cast<uint32_t>(RENDER_STATE_SIZE); ++address)
            if (RenderState::valid(address))
                dump_state_ << capture << ' ' << hex_digits(address, 3) << ' '
                            << hex_digits(job.state.read(address), 6) << '\n';
    }
}

std::string Engine::summary() const
{
    std::ostringstream out;
    char ratio[32];
    if (total_words_ > 0)
        std::snprintf(ratio, sizeof ratio, "%.3f", static_cast<double>(total_fragments_) / total_words_);
    else
        std::snprintf(ratio, sizeof ratio, "none");
    out << "lines " << options_.lines << "\n";
    out << "lines_total " << options_.lines_total << "\n";
    if (options_.ledger == LedgerKind::revised)
        out << "ledger revised\n";
    out << "render_frames " << next_frame_ << "\n";
    out << "captured_frames " << captures_ << "\n";
    out << "exact_frames " << exact_frames_ << "\n";
    out << "undefined_frames " << undefined_frames_ << "\n";
    out << "swaps " << model_swaps_ << "\n";
    out << "spans " << total_spans_ << "\n";
    out << "spans_dropped_for_time " << total_dropped_ << "\n";
    out << "max_active " << max_active_ << "\n";
    out << "range_overflow_frames " << range_frames_ << "\n";
    out << "time_overflow_frames " << time_frames_ << "\n";
    if (slack_seen_) {
        out << "ledger_min_slack_ticks " << min_slack_ << "\n";
        out << "ledger_min_slack_line " << min_slack_line_ << "\n";
        out << "ledger_min_slack_frame " << min_slack_frame_ << "\n";
    } else {
        out << "ledger_min_slack_ticks none\n";
        out << "ledger_min_slack_line none\n";
        out << "ledger_min_slack_frame none\n";
    }
    out << "textured_fragments " << total_fragments_ << "\n";
    out << "texel_words " << total_words_ << "\n";
    out << "fragments_per_word " << ratio << "\n";
    out << "host_errors " << host_error_count_ << "\n";
    out << "warnings " << warnings_.size() << "\n";
    for (const std::string &line : capture_map_)
        out << line << "\n";
    for (const std::string &line : warnings_)
        out << "warning " << line << "\n";
    return out.str();
}

int run_model(const Options &options, const std::string &script_path)
{
    std::ifstream script(script_path);
    if (!script) {
        std::cerr << "error: cannot read script " << script_path << "\n";
        return 2;
    }
    std::vector<Command> commands;
    std::string error;
    if (!parse_script(script, commands, error)) {
        std::cerr << "error: " << script_path << " " << error << "\n";
        return 2;
    }
    Engine engine(options);
    bool written = false;
    try {
        written = engine.run(commands);
    } catch (const ScriptError &stop) {
        std::cerr << "error: " << script_path << " " << stop.what() << "\n";
        return 2;
    }
    if (options.stats)
        std::cout << engine.summary();
    if (!written) {
        std::cerr << "error: an output file could not be written\n";
        return 3;
    }
    return 0;
}

} // namespace pilcomayo

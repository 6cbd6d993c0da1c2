// Detector core testbench

#include "Vdetector_core.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

static const uint32_t MEMORY_WORDS = 1u << 23;
static const uint32_t SLOT_WORDS = 0x0B0000;

struct Command {
    uint32_t address;
    uint32_t length;
    uint32_t tag;
    uint64_t ready_cycle;
};

struct Port {
    std::deque<Command> commands;
    uint32_t sent = 0;
};

// Set a bit field of a wide Verilator signal
template <typename Wide>
static void set_bits(Wide& wide, int low, int width, uint64_t value) {
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        uint32_t mask = 1u << (bit % 32);
        if ((value >> i) & 1) wide[bit / 32] |= mask;
        else wide[bit / 32] &= ~mask;
    }
}

template <typename Wide>
static uint64_t get_bits(const Wide& wide, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        if ((wide[bit / 32] >> (bit % 32)) & 1) value |= uint64_t(1) << i;
    }
    return value;
}

struct Message {
    int kind, slot, level, rows;
    uint32_t frame, trees, threshold, deadline, set, reason, long_flag;
    uint64_t pushed;
};

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    if (argc < 3) {
        fprintf(stderr, "usage: %s SCRIPT LOG\n", argv[0]);
        return 2;
    }
    std::ifstream script(argv[1]);
    FILE* log = fopen(argv[2], "w");
    if (!script || !log) {
        fprintf(stderr, "cannot open script or log\n");
        return 2;
    }

    std::vector<uint32_t> memory(MEMORY_WORDS, 0);
    std::vector<std::string> lines;
    for (std::string line; std::getline(script, line);) lines.push_back(line);

    auto* top = new Vdetector_core;
    Port port;
    std::deque<Message> messages;
    std::deque<std::pair<uint32_t, std::vector<uint32_t>>> model_writes;

    uint64_t time_ps = 0, sys_cycles = 0, core_cycles = 0;
    uint64_t next_sys = 5000, next_core = 4000;
    uint32_t latency = 20, stall_percent = 0, hit_stall_percent = 0;
    uint64_t ends = 0, frees = 0, hits = 0;
    uint64_t wait_until = 0;
    int wait_kind = 0;
    uint64_t wait_count = 0;
    size_t line_index = 0;
    uint64_t limit = 400000000;
    uint64_t reset_core_until = 0, reset_sys_until = 0;
    srand(1);

    // Reset both domains with a rising edge, so that registers started at random values are reset too
    top->rst_sys = 0;
    top->rst_core = 0;
    top->clk_sys = 0;
    top->clk_core = 0;
    top->hit_ready = 1;
    top->frame_end_ready = 1;
    top->slot_free_ready = 1;
    top->eval();
    top->rst_sys = 1;
    top->rst_core = 1;
    top->eval();

    bool finished = false;
    while (!finished && core_cycles < limit) {
        bool sys_edge = next_sys <= next_core;
        time_ps = sys_edge ? next_sys : next_core;
        if (sys_edge) {
            next_sys += 5000;
            top->clk_sys = !top->clk_sys;
            if (!top->clk_sys) { top->eval(); continue; }
        } else {
            next_core += 4000;
            top->clk_core = !top->clk_core;
            if (!top->clk_core) { top->eval(); continue; }
        }

        if (sys_edge) {
            // Sample the handshakes seen at this edge
            bool message_taken = top->message_valid && top->message_ready;
            bool free_taken = top->slot_free_valid && top->slot_free_ready;
            uint32_t free_slot = top->slot_free;
            bool taken = top->cmd_valid && top->cmd_ready;
            Command incoming;
            incoming.address = top->cmd_address;
            incoming.length = top->cmd_length;
            incoming.tag = top->cmd_tag;
            if (taken && top->cmd_write) {
                fprintf(stderr, "error: write command\n");
                return 1;
            }
            top->eval();
            sys_cycles++;
            if (sys_cycles == 8) top->rst_sys = 0;

            // Release a core reset first and the system halves of its FIFOs after
            if (reset_sys_until && sys_cycles == reset_core_until) top->rst_core = 0;
            if (reset_sys_until && sys_cycles == reset_sys_until) {
                top->rst_sys = 0;
                reset_sys_until = 0;
                fprintf(log, "mark %llu released\n", (unsigned long long)core_cycles);
            }

            // Log each message's wait from the script line that sent it
            if (message_taken) {
                const Message& m = messages.front();
                fprintf(log, "take %llu %d %d %llu\n", (unsigned long long)core_cycles, m.kind, m.slot,
                        (unsigned long long)(sys_cycles - m.pushed));
                messages.pop_front();
            }
            if (free_taken) {
                frees++;
                fprintf(log, "free %llu %u\n", (unsigned long long)core_cycles, free_slot);
            }
            if (taken) {
                Command& command = incoming;
                if (command.length < 1 || command.length > 32
                    || (command.address & 511) + command.length > 512) {
                    fprintf(stderr, "error: bad command %x length %u\n", command.address, command.length);
                    return 1;
                }
                command.ready_cycle = sys_cycles + latency;
                port.commands.push_back(command);
                fprintf(log, "cmd %llu 0 %u %u %u\n", (unsigned long long)core_cycles,
                        command.address, command.length, command.tag);
            }

            // Return at most one word per cycle, the peak of the SDRAM
            bool valid = false;
            if (!port.commands.empty() && port.commands.front().ready_cycle <= sys_cycles
                && (stall_percent == 0 || (uint32_t)(rand() % 100) >= stall_percent)) {
                Command& command = port.commands.front();
                top->read_data = memory[command.address + port.sent];
                top->read_tag = command.tag;
                valid = true;
                if (++port.sent == command.length) {
                    port.sent = 0;
                    port.commands.pop_front();
                }
            }
            top->read_valid = valid;
            top->cmd_ready = port.commands.size() < 4;

            // Write the model, one descriptor per cycle
            top->host_write_valid = 0;
            if (!model_writes.empty() && !top->rst_sys) {
                auto& write = model_writes.front();
                top->host_write_valid = 1;
                top->host_write_index = write.first;
                for (int i = 0; i < 7; i++) top->host_write_descriptor[i] = write.second[i];
                model_writes.pop_front();
            }

            // Offer the next frame message
            top->message_valid = 0;
            if (!messages.empty() && !top->rst_sys) {
                Message& m = messages.front();
                top->message_valid = 1;
                for (int i = 0; i < 4; i++) top->message[i] = 0;
                set_bits(top->message, 0, 1, m.long_flag);
                set_bits(top->message, 1, 2, m.reason);
                set_bits(top->message, 3, 8, m.set);
                set_bits(top->message, 11, 16, m.deadline);
                set_bits(top->message, 27, 27, m.threshold);
                set_bits(top->message, 54, 12, m.trees);
                set_bits(top->message, 66, 32, m.frame);
                set_bits(top->message, 98, 8, m.rows);
                set_bits(top->message, 106, 4, m.level);
                set_bits(top->message, 110, 2, m.slot);
                set_bits(top->message, 112, 3, m.kind);
            }

            // Run the script, stamping each message with the cycle that sends it
            auto send = [&](Message& m) {
                m.pushed = sys_cycles;
                messages.push_back(m);
            };
            while (line_index < lines.size()) {
                if (wait_kind == 1 && sys_cycles < wait_until) break;
                if (wait_kind == 2 && ends < wait_count) break;
                if (wait_kind == 3 && (frees < wait_count || !messages.empty())) break;
                if (wait_kind == 4 && !(top->idle && messages.empty() && model_writes.empty())) break;
                if (wait_kind == 5 && !model_writes.empty()) break;
                wait_kind = 0;
                std::istringstream words(lines[line_index++]);
                std::string verb;
                words >> verb;
                if (verb.empty() || verb[0] == '#') continue;
                if (verb == "memory") {
                    words >> latency >> stall_percent;
                } else if (verb == "hitstall") {
                    words >> hit_stall_percent;
                } else if (verb == "load") {
                    uint32_t slot; std::string file;
                    words >> slot >> file;
                    std::ifstream image(file, std::ios::binary);
                    if (!image) { fprintf(stderr, "cannot open %s\n", file.c_str()); return 2; }
                    image.read((char*)&memory[slot * SLOT_WORDS], SLOT_WORDS * 4);
                } else if (verb == "scramble") {
                    uint32_t slot;
                    words >> slot;
                    for (uint32_t i = 0; i < SLOT_WORDS; i++) memory[slot * SLOT_WORDS + i] = (uint32_t)rand() * 2654435761u;
                } else if (verb == "model") {
                    std::string file;
                    words >> file;
                    std::ifstream model(file);
                    if (!model) { fprintf(stderr, "cannot open %s\n", file.c_str()); return 2; }
                    uint32_t index = 0;
                    for (std::string hex; model >> hex; index++) {
                        std::vector<uint32_t> descriptor(7, 0);
                        for (int i = 0; i < 52; i++) {
                            char c = hex[51 - i];
                            uint32_t nibble = (c <= '9') ? c - '0' : (c | 32) - 'a' + 10;
                            descriptor[i / 8] |= nibble << (4 * (i % 8));
                        }
                        model_writes.push_back({index, descriptor});
                    }
                    wait_kind = 5;
                } else if (verb == "start") {
                    Message m{}; m.kind = 0;
                    words >> m.slot >> m.frame >> m.trees >> m.threshold >> m.deadline >> m.set;
                    m.threshold &= (1u << 27) - 1;
                    // Take the LONG flag of the previous frame when the script gives it
                    if (!(words >> m.long_flag)) m.long_flag = 0;
                    send(m);
                } else if (verb == "rows") {
                    Message m{}; m.kind = 1;
                    words >> m.slot >> m.level >> m.rows;
                    send(m);
                } else if (verb == "complete") {
                    Message m{}; m.kind = 2;
                    words >> m.slot >> m.long_flag;
                    // Take the deadline when the script gives it
                    if (!(words >> m.deadline)) m.deadline = 30000;
                    send(m);
                } else if (verb == "cut") {
                    Message m{}; m.kind = 5;
                    words >> m.slot >> m.deadline;
                    send(m);
                } else if (verb == "drop") {
                    Message m{}; m.kind = 3;
                    words >> m.slot >> m.frame >> m.reason;
                    // Take the set number and LONG flag of a drop without a slot when the script gives them
                    if (!(words >> m.set >> m.long_flag)) { m.set = 0; m.long_flag = 0; }
                    send(m);
                } else if (verb == "abort") {
                    Message m{}; m.kind = 4;
                    words >> m.slot;
                    send(m);
                } else if (verb == "wait") {
                    uint64_t cycles; words >> cycles;
                    wait_until = sys_cycles + cycles; wait_kind = 1;
                } else if (verb == "waitend") {
                    words >> wait_count; wait_kind = 2;
                } else if (verb == "waitfree") {
                    words >> wait_count; wait_kind = 3;
                } else if (verb == "waitidle") {
                    wait_kind = 4;
                } else if (verb == "mark") {
                    std::string name; words >> name;
                    fprintf(log, "mark %llu %s\n", (unsigned long long)core_cycles, name.c_str());
                } else if (verb == "reset") {
                    // Hold the core and its FIFO halves, dropping reads in flight as the arbiter does
                    uint64_t cycles; words >> cycles;
                    top->rst_core = 1;
                    top->rst_sys = 1;
                    port.commands.clear();
                    port.sent = 0;
                    reset_core_until = sys_cycles + cycles;
                    reset_sys_until = sys_cycles + cycles + 4;
                    fprintf(log, "mark %llu reset\n", (unsigned long long)core_cycles);
                } else if (verb == "limit") {
                    words >> limit;
                } else if (verb == "end") {
                    finished = true;
                    break;
                } else {
                    fprintf(stderr, "error: unknown script line '%s'\n", lines[line_index - 1].c_str());
                    return 2;
                }
            }
            if (line_index >= lines.size() && wait_kind == 0) finished = true;
        } else {
            bool hit_taken = top->hit_valid && top->hit_ready;
            uint64_t hit = top->hit;
            bool end_taken = top->frame_end_valid && top->frame_end_ready;
            VlWide<3> end_word;
            for (int i = 0; i < 3; i++) end_word[i] = top->frame_end[i];
            top->eval();
            core_cycles++;
            if (core_cycles == 10 && !reset_sys_until) top->rst_core = 0;
            if (hit_taken) {
                hits++;
                fprintf(log, "hit %llu %llu %lld %llu %llu %llu\n", (unsigned long long)core_cycles,
                        (unsigned long long)((hit >> 46) & 1),
                        (long long)((int64_t)(((hit >> 19) & 0x7FFFFFF) << 37) >> 37),
                        (unsigned long long)((hit >> 15) & 15), (unsigned long long)((hit >> 7) & 255),
                        (unsigned long long)(hit & 127));
            }
            if (end_taken) {
                ends++;
                uint64_t threshold = get_bits(end_word, 22, 27);
                fprintf(log, "end %llu %llu %llu %llu %lld %llu %llu %llu %llu %llu\n",
                        (unsigned long long)core_cycles,
                        (unsigned long long)get_bits(end_word, 89, 1),
                        (unsigned long long)get_bits(end_word, 57, 32),
                        (unsigned long long)get_bits(end_word, 49, 8),
                        (long long)((int64_t)(threshold << 37) >> 37),
                        (unsigned long long)get_bits(end_word, 5, 17),
                        (unsigned long long)get_bits(end_word, 4, 1),
                        (unsigned long long)get_bits(end_word, 3, 1),
                        (unsigned long long)get_bits(end_word, 1, 2),
                        (unsigned long long)get_bits(end_word, 0, 1));
            }
            top->hit_ready = (hit_stall_percent == 0 || (uint32_t)(rand() % 100) >= hit_stall_percent);
        }
    }

    fprintf(log, "cycles %llu %llu\n", (unsigned long long)core_cycles, (unsigned long long)sys_cycles);
    fclose(log);
    top->final();
    delete top;
    if (!finished) {
        fprintf(stderr, "error: time limit reached at line %zu\n", line_index);
        return 1;
    }
    return 0;
}

/* ----------------------------------------------------------------------
 * fsim.c
 * Three-valued good and stuck-at fault simulation
 * ---------------------------------------------------------------------- */

#include <stdint.h>
#include <stdlib.h>
#include <string.h>

typedef uint64_t u64;

/* ======================================================================
 * Model
 * ====================================================================== */

/* Values are two bit planes a lane: one (known 1) and zero (known 0).
 * Both clear is X. */

enum { OP_IN = 0, OP_NOT, OP_AND, OP_OR, OP_XOR, OP_C0, OP_C1 };
enum { RD_GATE = 0, RD_FLOP, RD_ICG, RD_MACRO };
enum { PIN_D = 0, PIN_SI, PIN_SE };
enum { ICG_ENA = 0, ICG_SE };

typedef struct {
    int nets, gates, flops, icgs, groups, words;

    /* gates in topological order */
    const int *gate_type, *gate_in0, *gate_nin, *gate_out0, *gate_nout;
    const int *gate_in, *gate_out;

    /* program of each type output: type_out0[type] + output index */
    const int *type_out0, *prog0, *prog;

    /* readers of each net, kind << 28 | index, and pin << 24 for flops and
     * clock gates */
    const int *reader0, *reader;

    /* flip-flops: D, SI, SE nets, QN net, clock group (-1 never clocked),
     * observed at unload */
    const int *flop_d, *flop_si, *flop_se, *flop_qn, *flop_group, *flop_observed;

    /* clock gates: enable and test enable nets */
    const int *icg_ena, *icg_se;

    /* clock groups: the clock gates in series on the path (AND of their
     * enables), and the flops of each group */
    const int *group_icg0, *group_icg;
    const int *group_flop0, *group_flop;
    const int *icg_group0, *icg_group;

    /* sources held in every frame: net, value (0, 1, 2 = X) */
    int sources;
    const int *source_net, *source_value;

    /* X sources other than the flops: nets forced X in every frame */
    int xnets;
    const int *xnet;

    /* macros: kind (0 single-port, 1 one read and one write port),
     * address and word bits, read and write clock groups (-1 never
     * clocked), and nets: read enable (ce), write enable (we), read
     * address, write address, write data, write mask, read data */
    int macros;
    const int *macro_kind, *macro_abits, *macro_wbits, *macro_rgroup, *macro_wgroup, *macro_net0, *macro_nets;
} Model;

static Model M;

void fsim_model(const int *counts, const int **arrays)
{
    M.nets = counts[0];
    M.gates = counts[1];
    M.flops = counts[2];
    M.icgs = counts[3];
    M.groups = counts[4];
    M.words = counts[5];
    M.sources = counts[6];
    M.xnets = counts[7];
    M.macros = counts[8];
    int i = 0;
    M.gate_type = arrays[i++];
    M.gate_in0 = arrays[i++];
    M.gate_nin = arrays[i++];
    M.gate_out0 = arrays[i++];
    M.gate_nout = arrays[i++];
    M.gate_in = arrays[i++];
    M.gate_out = arrays[i++];
    M.type_out0 = arrays[i++];
    M.prog0 = arrays[i++];
    M.prog = arrays[i++];
    M.reader0 = arrays[i++];
    M.reader = arrays[i++];
    M.flop_d = arrays[i++];
    M.flop_si = arrays[i++];
    M.flop_se = arrays[i++];
    M.flop_qn = arrays[i++];
    M.flop_group = arrays[i++];
    M.flop_observed = arrays[i++];
    M.icg_ena = arrays[i++];
    M.icg_se = arrays[i++];
    M.group_icg0 = arrays[i++];
    M.group_icg = arrays[i++];
    M.group_flop0 = arrays[i++];
    M.group_flop = arrays[i++];
    M.icg_group0 = arrays[i++];
    M.icg_group = arrays[i++];
    M.source_net = arrays[i++];
    M.source_value = arrays[i++];
    M.xnet = arrays[i++];
    M.macro_kind = arrays[i++];
    M.macro_abits = arrays[i++];
    M.macro_wbits = arrays[i++];
    M.macro_rgroup = arrays[i++];
    M.macro_wgroup = arrays[i++];
    M.macro_net0 = arrays[i++];
    M.macro_nets = arrays[i++];
}

/* ======================================================================
 * Cell evaluation
 * ====================================================================== */

#define STACK 32
#define MAXW 16

/* Evaluates output k of gate g. in1/in0 point at each input's planes. */
static inline void eval_output(int g, int k, const u64 **in1, const u64 **in0, u64 *o1, u64 *o0, int w)
{
    u64 s1[STACK][MAXW], s0[STACK][MAXW];
    int top = 0;
    int t = M.gate_type[g];
    int p = M.type_out0[t] + k;
    for (int pc = M.prog0[p]; pc < M.prog0[p + 1]; pc++) {
        int code = M.prog[pc] & 0xff;
        int arg = M.prog[pc] >> 8;
        switch (code) {
        case OP_IN:
            memcpy(s1[top], in1[arg], sizeof(u64) * w);
            memcpy(s0[top], in0[arg], sizeof(u64) * w);
            top++;
            break;
        case OP_NOT:
            for (int j = 0; j < w; j++) {
                u64 a = s1[top - 1][j];
                s1[top - 1][j] = s0[top - 1][j];
                s0[top - 1][j] = a;
            }
            break;
        case OP_AND:
            top--;
            for (int j = 0; j < w; j++) {
                s1[top - 1][j] &= s1[top][j];
                s0[top - 1][j] |= s0[top][j];
            }
            break;
        case OP_OR:
            top--;
            for (int j = 0; j < w; j++) {
                s1[top - 1][j] |= s1[top][j];
                s0[top - 1][j] &= s0[top][j];
            }
            break;
        case OP_XOR:
            top--;
            for (int j = 0; j < w; j++) {
                u64 a1 = s1[top - 1][j], a0 = s0[top - 1][j];
                u64 b1 = s1[top][j], b0 = s0[top][j];
                s1[top - 1][j] = (a1 & b0) | (a0 & b1);
                s0[top - 1][j] = (a1 & b1) | (a0 & b0);
            }
            break;
        case OP_C0:
            for (int j = 0; j < w; j++) {
                s1[top][j] = 0;
                s0[top][j] = ~0ULL;
            }
            top++;
            break;
        case OP_C1:
            for (int j = 0; j < w; j++) {
                s1[top][j] = ~0ULL;
                s0[top][j] = 0;
            }
            top++;
            break;
        }
    }
    memcpy(o1, s1[0], sizeof(u64) * w);
    memcpy(o0, s0[0], sizeof(u64) * w);
}

/* Three-valued multiplexer: s ? b : a */
static inline void mux3(const u64 *s1, const u64 *s0, const u64 *a1, const u64 *a0,
                        const u64 *b1, const u64 *b0, u64 *o1, u64 *o0, int w)
{
    for (int j = 0; j < w; j++) {
        o1[j] = (s0[j] & a1[j]) | (s1[j] & b1[j]) | (a1[j] & b1[j]);
        o0[j] = (s0[j] & a0[j]) | (s1[j] & b0[j]) | (a0[j] & b0[j]);
    }
}


static void set_const(u64 *v, int value, int w)
{
    for (int j = 0; j < w; j++) {
        v[j] = value == 1 ? ~0ULL : 0;
        v[w + j] = value == 0 ? ~0ULL : 0;
    }
}

/* ======================================================================
 * Memories
 * ====================================================================== */

/* A write of one lane at one edge: kind 0 none, 1 write, 2 a write that
 * may have happened; the address, -1 where a bit is X; data and mask
 * planes. A read returns the word that the writes of earlier edges of
 * the pattern leave, bit by bit, and X for a word that none of them
 * wrote, so that memory contents never carry from one pattern to the
 * next. */

#define MAXF 4
#define WORDBITS 128
#define WB (WORDBITS / 64)

typedef struct {
    int kind, addr;
    u64 d1[WB], d0[WB], m1[WB], m0[WB];
} Record;

static Record *good_record;   /* [macro][frame][lane] */
static u64 *good_rd;          /* [frame][macro][bit][2][w], frames + 1 */
static int good_frames, good_lanes;
static u64 zero_plane[2 * MAXW];
static u64 one_plane[2 * MAXW];

static inline int lane_value(const u64 *v, int w, int lane)
{
    int j = lane >> 6;
    u64 b = 1ULL << (lane & 63);
    return (v[j] & b) ? 1 : (v[w + j] & b) ? 0 : 2;
}

static inline void set_lane(u64 *v, int w, int lane, int value)
{
    int j = lane >> 6;
    u64 b = 1ULL << (lane & 63);
    v[j] &= ~b;
    v[w + j] &= ~b;
    if (value == 1)
        v[j] |= b;
    else if (value == 0)
        v[w + j] |= b;
}

static inline int and3(int a, int b)
{
    if (a == 0 || b == 0)
        return 0;
    return a == 1 && b == 1 ? 1 : 2;
}

static int address(const u64 **pins, int bits, int w, int lane)
{
    int value = 0;
    for (int b = 0; b < bits; b++) {
        int v = lane_value(pins[b], w, lane);
        if (v == 2)
            return -1;
        value |= v << b;
    }
    return value;
}

static int lookup(const Record *history, int frame, int lanes, int lane, int addr, int bit)
{
    int j = bit >> 6;
    u64 b = 1ULL << (bit & 63);
    for (int f = frame - 1; f >= 0; f--) {
        const Record *r = &history[(long)f * lanes + lane];
        if (r->kind == 0)
            continue;
        if (r->addr < 0)
            return 2;
        if (r->addr != addr)
            continue;
        if (r->m0[j] & b)
            continue;
        if (r->kind == 2 || !(r->m1[j] & b))
            return 2;
        return (r->d1[j] & b) ? 1 : (r->d0[j] & b) ? 0 : 2;
    }
    return 2;
}

static inline const u64 *group_plane(const u64 *groups, int group, int w)
{
    return group < 0 ? zero_plane : groups + (long)group * 2 * w;
}

/* The edge that ends frame f at macro m: reads from history (the
 * records of earlier edges, [frame][lane]), writes into now ([lane]),
 * read data held where no read happens. pins follow macro_nets. */
static void macro_step(int m, int f, const u64 **pins, const u64 *read_clock, const u64 *write_clock,
                       const Record *history, Record *now, const u64 *rd_prev, u64 *rd_next, int w)
{
    int A = M.macro_abits[m], W = M.macro_wbits[m];
    int single = M.macro_kind[m] == 0;
    int lanes = 64 * w;
    const u64 **raddr = pins + 2, **waddr = pins + 2 + A, **wdata = pins + 2 + 2 * A, **wmask = pins + 2 + 2 * A + W;
    memcpy(rd_next, rd_prev, sizeof(u64) * 2 * w * W);
    for (int lane = 0; lane < lanes; lane++) {
        int re = lane_value(pins[0], w, lane);
        int we = lane_value(pins[1], w, lane);
        int read = and3(re, lane_value(read_clock, w, lane));
        int write = single ? and3(and3(re, we), lane_value(write_clock, w, lane))
                           : and3(we, lane_value(write_clock, w, lane));
        if (read != 0) {
            int addr = read == 1 ? address(raddr, A, w, lane) : -1;
            for (int b = 0; b < W; b++) {
                int v = addr < 0 ? 2 : lookup(history, f, lanes, lane, addr, b);
                if (read == 2 && v != lane_value(rd_prev + (long)b * 2 * w, w, lane))
                    v = 2;
                set_lane(rd_next + (long)b * 2 * w, w, lane, v);
            }
        }
        Record *r = &now[lane];
        r->kind = write == 0 ? 0 : write == 1 ? 1 : 2;
        if (!r->kind)
            continue;
        r->addr = address(single ? raddr : waddr, A, w, lane);
        memset(r->d1, 0, sizeof(r->d1));
        memset(r->d0, 0, sizeof(r->d0));
        memset(r->m1, 0, sizeof(r->m1));
        memset(r->m0, 0, sizeof(r->m0));
        for (int b = 0; b < W; b++) {
            int d = lane_value(wdata[b], w, lane);
            int k = single ? 1 : lane_value(wmask[b], w, lane);
            u64 bit = 1ULL << (b & 63);
            if (d == 1)
                r->d1[b >> 6] |= bit;
            else if (d == 0)
                r->d0[b >> 6] |= bit;
            if (k == 1)
                r->m1[b >> 6] |= bit;
            else if (k == 0)
                r->m0[b >> 6] |= bit;
        }
    }
}

static inline const int *macro_pins(int m) { return M.macro_nets + M.macro_net0[m]; }
static inline int macro_pin_count(int m) { return 2 + 2 * M.macro_abits[m] + 2 * M.macro_wbits[m]; }

static inline u64 *rd_planes(u64 *base, int frame, int m, int w)
{
    return base + (((long)frame * M.macros + m) * WORDBITS) * 2 * w;
}

static void set_read_data(u64 *nets, const u64 *rd, int w)
{
    for (int m = 0; m < M.macros; m++) {
        const int *pins = macro_pins(m);
        int W = M.macro_wbits[m];
        const int *out = pins + 2 + 2 * M.macro_abits[m] + 2 * W;
        for (int b = 0; b < W; b++) {
            if (out[b] < 0)
                continue;
            u64 *v = nets + (long)out[b] * 2 * w;
            if (rd)
                memcpy(v, rd + ((long)m * WORDBITS + b) * 2 * w, sizeof(u64) * 2 * w);
            else
                set_const(v, 2, w);
        }
    }
}

/* ======================================================================
 * Good simulation over frames
 * ====================================================================== */

/* Frame layout: net planes at (f * nets + n) * 2 * words, one then zero.
 * State planes at (f * flops + i) * 2 * words, the register's Q. Clock
 * group enables at (f * groups + c) * 2 * words. */

static inline u64 *plane(u64 *base, long index, int w) { return base + index * 2 * w; }

/* Enables of each clock gate and group in frame f from the frame's nets */
static void group_enables(const u64 *nets, u64 *groups, int w)
{
    for (int c = 0; c < M.groups; c++) {
        u64 *e = groups + (long)c * 2 * w;
        for (int j = 0; j < w; j++) {
            e[j] = ~0ULL;
            e[w + j] = 0;
        }
        for (int k = M.group_icg0[c]; k < M.group_icg0[c + 1]; k++) {
            int i = M.group_icg[k];
            const u64 *a = nets + (long)M.icg_ena[i] * 2 * w;
            const u64 *b = nets + (long)M.icg_se[i] * 2 * w;
            for (int j = 0; j < w; j++) {
                u64 o1 = a[j] | b[j], o0 = a[w + j] & b[w + j];
                e[j] &= o1;
                e[w + j] |= o0;
            }
        }
    }
}

/* Next state of flop i: enable ? (SE ? SI : D) : Q. An unknown clock
 * enable gives X even where D equals Q, since the kit's flop model turns
 * X when D moves while its gated clock stands at X. */
static void next_state(const u64 *d, const u64 *si, const u64 *se, const u64 *q, const u64 *en,
                       u64 *out, int w)
{
    u64 m1[MAXW], m0[MAXW];
    mux3(se, se + w, d, d + w, si, si + w, m1, m0, w);
    for (int j = 0; j < w; j++) {
        out[j] = (en[w + j] & q[j]) | (en[j] & m1[j]);
        out[w + j] = (en[w + j] & q[w + j]) | (en[j] & m0[j]);
    }
}

/* One frame of the good circuit: nets from the state, then enables */
static void frame_eval(u64 *nets, const u64 *state, u64 *groups, int w, int nover, const int *over_net,
                       const int *over_value, const u64 *frame_rd)
{
    for (int s = 0; s < M.sources; s++)
        set_const(nets + (long)M.source_net[s] * 2 * w, M.source_value[s], w);
    for (int x = 0; x < M.xnets; x++)
        set_const(nets + (long)M.xnet[x] * 2 * w, 2, w);
    for (int p = 0; p < nover; p++)
        set_const(nets + (long)over_net[p] * 2 * w, over_value[p], w);
    set_read_data(nets, frame_rd, w);
    for (int i = 0; i < M.flops; i++) {
        u64 *qn = nets + (long)M.flop_qn[i] * 2 * w;
        const u64 *q = state + (long)i * 2 * w;
        if (M.flop_qn[i] < 0)
            continue;
        memcpy(qn, q + w, sizeof(u64) * w);
        memcpy(qn + w, q, sizeof(u64) * w);
    }
    const u64 *in1[STACK], *in0[STACK];
    for (int g = 0; g < M.gates; g++) {
        int n = M.gate_nin[g];
        for (int k = 0; k < n; k++) {
            u64 *v = nets + (long)M.gate_in[M.gate_in0[g] + k] * 2 * w;
            in1[k] = v;
            in0[k] = v + w;
        }
        for (int k = 0; k < M.gate_nout[g]; k++) {
            u64 *o = nets + (long)M.gate_out[M.gate_out0[g] + k] * 2 * w;
            eval_output(g, k, in1, in0, o, o + w, w);
        }
    }
    group_enables(nets, groups, w);
}

static void frame_next(const u64 *nets, const u64 *state, const u64 *groups, u64 *next, int w)
{
    for (int i = 0; i < M.flops; i++) {
        const u64 *q = state + (long)i * 2 * w;
        u64 *o = next + (long)i * 2 * w;
        if (M.flop_group[i] < 0) {
            memcpy(o, q, sizeof(u64) * 2 * w);
            continue;
        }
        next_state(nets + (long)M.flop_d[i] * 2 * w, nets + (long)M.flop_si[i] * 2 * w,
                   nets + (long)M.flop_se[i] * 2 * w, q, groups + (long)M.flop_group[i] * 2 * w, o, w);
    }
}

/* Good simulation of `frames` frames. state holds frames + 1 state sets,
 * the first loaded by the caller; nets holds frames net sets; groups
 * frames enable sets. */
void fsim_good(int frames, u64 *nets, u64 *state, u64 *groups)
{
    int w = M.words;
    int lanes = 64 * w;
    free(good_record);
    free(good_rd);
    good_frames = frames;
    good_lanes = lanes;
    good_record = calloc((size_t)(M.macros + 1) * MAXF * lanes, sizeof(Record));
    good_rd = calloc((size_t)(frames + 1) * (M.macros + 1) * WORDBITS * 2 * w, sizeof(u64));
    for (int j = 0; j < w; j++) {
        one_plane[j] = ~0ULL;
        one_plane[w + j] = 0;
    }
    for (int f = 0; f <= frames; f++)
        for (int m = 0; m < M.macros; m++)
            for (int b = 0; b < WORDBITS; b++)
                set_const(rd_planes(good_rd, f, m, w) + (long)b * 2 * w, 2, w);
    const u64 *pins[2 + 4 * WORDBITS];
    for (int f = 0; f < frames; f++) {
        u64 *fn = nets + (long)f * M.nets * 2 * w;
        u64 *fs = state + (long)f * M.flops * 2 * w;
        u64 *fg = groups + (long)f * M.groups * 2 * w;
        frame_eval(fn, fs, fg, w, 0, NULL, NULL, rd_planes(good_rd, f, 0, w));
        frame_next(fn, fs, fg, fs + (long)M.flops * 2 * w, w);
        for (int m = 0; m < M.macros; m++) {
            const int *net = macro_pins(m);
            int count = 2 + 2 * M.macro_abits[m] + 2 * M.macro_wbits[m];
            for (int k = 0; k < count; k++)
                pins[k] = net[k] < 0 ? one_plane : fn + (long)net[k] * 2 * w;
            Record *history = good_record + (long)m * MAXF * lanes;
            macro_step(m, f, pins, group_plane(fg, M.macro_rgroup[m], w), group_plane(fg, M.macro_wgroup[m], w),
                       history, history + (long)f * lanes, rd_planes(good_rd, f, m, w),
                       rd_planes(good_rd, f + 1, m, w), w);
        }
    }
}

/* Shift of the chain test, one lane word: the listed nets (scan_en,
 * scan_in) take their values per frame, and D, SI and the clock
 * gates' ENA of each frame are written out as 2-bit codes (1 = 1,
 * 2 = 0, 0 = X) of lane 0. */
void fsim_shift(int frames, int nports, const int *port_net, const int *port_value,
                u64 *state, unsigned char *d_out, unsigned char *si_out, unsigned char *ena_out)
{
    int w = 1;
    u64 *nets = calloc((size_t)M.nets * 2, sizeof(u64));
    u64 *groups = calloc((size_t)(M.groups > 0 ? M.groups : 1) * 2, sizeof(u64));
    u64 *next = calloc((size_t)M.flops * 2, sizeof(u64));
    for (int f = 0; f < frames; f++) {
        frame_eval(nets, state, groups, w, nports, port_net, port_value + (long)f * nports, NULL);
        for (int i = 0; i < M.flops; i++) {
            const u64 *d = nets + (long)M.flop_d[i] * 2;
            const u64 *si = nets + (long)M.flop_si[i] * 2;
            d_out[(long)f * M.flops + i] = (d[0] & 1) | ((d[1] & 1) << 1);
            si_out[(long)f * M.flops + i] = (si[0] & 1) | ((si[1] & 1) << 1);
        }
        for (int i = 0; i < M.icgs; i++) {
            const u64 *e = nets + (long)M.icg_ena[i] * 2;
            ena_out[(long)f * M.icgs + i] = (e[0] & 1) | ((e[1] & 1) << 1);
        }
        frame_next(nets, state, groups, next, 1);
        memcpy(state, next, sizeof(u64) * M.flops * 2);
    }
    free(nets);
    free(groups);
    free(next);
}

/* ======================================================================
 * Fault simulation
 * ====================================================================== */

/* A fault: net, value, and the reader that sees it (-1 for the stem, so
 * every reader sees it), as kind << 28 | index with pin << 24 for flops
 * and clock gates, or gate index with input pin in reader_pin. */

typedef struct {
    int *stamp;      /* net overlay valid when equal to the current mark */
    u64 *value;      /* overlay planes */
    int *gate_mark;  /* gate queued in this frame */
    int *heap;
    int heap_size;
    int *flop_mark;
    int *touched;    /* flops to recompute at frame end */
    int touched_n;
    int *icg_mark;
    int *icg_list;
    int icg_n;
    u64 *fstate;     /* faulty state of the flops in diff_list */
    int *diff_list;
    int diff_n;
    u64 *fstate_next;
    int *diff_next;
    int diff_next_n;
    int *flop_diff_index; /* index into diff_list when marked */
    int *flop_diff_mark;
    int *macro_mark;      /* a macro input changed in this frame */
    int *macro_since;     /* first frame of the fault's own records, -1 */
    int *macro_rd_frame;  /* frame whose read data differ, -1 */
    Record *frecord;      /* [macro][frame][lane] */
    u64 *frd;             /* [macro][bit][2][w] read data that differ */
    u64 *rd_temp;
    u64 *genable;         /* faulty enables of the groups marked in gmark */
    int *gmark;
    int mark;
} Scratch;

static void heap_push(Scratch *s, int g)
{
    int i = s->heap_size++;
    while (i > 0) {
        int p = (i - 1) / 2;
        if (s->heap[p] <= g)
            break;
        s->heap[i] = s->heap[p];
        i = p;
    }
    s->heap[i] = g;
}

static int heap_pop(Scratch *s)
{
    int top = s->heap[0];
    int last = s->heap[--s->heap_size];
    int i = 0;
    for (;;) {
        int c = 2 * i + 1;
        if (c >= s->heap_size)
            break;
        if (c + 1 < s->heap_size && s->heap[c + 1] < s->heap[c])
            c++;
        if (s->heap[c] >= last)
            break;
        s->heap[i] = s->heap[c];
        i = c;
    }
    s->heap[i] = last;
    return top;
}

static Scratch *scratch_new(void)
{
    int w = M.words;
    Scratch *s = calloc(1, sizeof(Scratch));
    s->stamp = calloc(M.nets, sizeof(int));
    s->value = malloc(sizeof(u64) * 2 * w * (size_t)M.nets);
    s->gate_mark = calloc(M.gates + 1, sizeof(int));
    s->heap = malloc(sizeof(int) * (M.gates + 1));
    s->flop_mark = calloc(M.flops + 1, sizeof(int));
    s->touched = malloc(sizeof(int) * (M.flops + 1));
    s->icg_mark = calloc(M.icgs + 1, sizeof(int));
    s->icg_list = malloc(sizeof(int) * (M.icgs + 1));
    s->fstate = malloc(sizeof(u64) * 2 * w * (size_t)(M.flops + 1));
    s->diff_list = malloc(sizeof(int) * (M.flops + 1));
    s->fstate_next = malloc(sizeof(u64) * 2 * w * (size_t)(M.flops + 1));
    s->diff_next = malloc(sizeof(int) * (M.flops + 1));
    s->flop_diff_index = malloc(sizeof(int) * (M.flops + 1));
    s->flop_diff_mark = calloc(M.flops + 1, sizeof(int));
    s->macro_mark = calloc(M.macros + 1, sizeof(int));
    s->macro_since = calloc(M.macros + 1, sizeof(int));
    s->macro_rd_frame = calloc(M.macros + 1, sizeof(int));
    s->frecord = calloc((size_t)(M.macros + 1) * MAXF * 64 * w, sizeof(Record));
    s->frd = calloc((size_t)(M.macros + 1) * WORDBITS * 2 * w, sizeof(u64));
    s->rd_temp = calloc((size_t)WORDBITS * 2 * w, sizeof(u64));
    s->genable = calloc((size_t)(M.groups + 1) * 2 * w, sizeof(u64));
    s->gmark = calloc(M.groups + 1, sizeof(int));
    s->mark = 0;
    return s;
}

static void scratch_free(Scratch *s)
{
    free(s->stamp);
    free(s->value);
    free(s->gate_mark);
    free(s->heap);
    free(s->flop_mark);
    free(s->touched);
    free(s->icg_mark);
    free(s->icg_list);
    free(s->fstate);
    free(s->diff_list);
    free(s->fstate_next);
    free(s->diff_next);
    free(s->flop_diff_index);
    free(s->flop_diff_mark);
    free(s->macro_mark);
    free(s->macro_since);
    free(s->macro_rd_frame);
    free(s->frecord);
    free(s->frd);
    free(s->rd_temp);
    free(s->genable);
    free(s->gmark);
    free(s);
}

static inline int differs(const u64 *a, const u64 *b, int w)
{
    for (int j = 0; j < 2 * w; j++)
        if (a[j] != b[j])
            return 1;
    return 0;
}

/* Marks the readers of net n: gates to the heap, flops and clock gates
 * to the frame-end lists */
static void schedule_readers(Scratch *s, int n)
{
    for (int r = M.reader0[n]; r < M.reader0[n + 1]; r++) {
        int code = M.reader[r];
        int kind = (code >> 28) & 0xf;
        int index = code & 0xffffff;
        if (kind == RD_GATE) {
            if (s->gate_mark[index] != s->mark) {
                s->gate_mark[index] = s->mark;
                heap_push(s, index);
            }
        } else if (kind == RD_FLOP) {
            if (s->flop_mark[index] != s->mark) {
                s->flop_mark[index] = s->mark;
                s->touched[s->touched_n++] = index;
            }
        } else if (kind == RD_ICG) {
            if (s->icg_mark[index] != s->mark) {
                s->icg_mark[index] = s->mark;
                s->icg_list[s->icg_n++] = index;
            }
        } else if (kind == RD_MACRO) {
            s->macro_mark[index] = s->mark;
        }
    }
}

static inline const u64 *net_value(Scratch *s, const u64 *good, int n, int w)
{
    if (s->stamp[n] == s->mark)
        return s->value + (long)n * 2 * w;
    return good + (long)n * 2 * w;
}

/* Simulates one fault over the frames; returns the first detecting lane
 * or -1. Fault: net, stuck value, reader (-1 stem), reader pin. */
static int fault_one(Scratch *s, int frames, const u64 *nets, const u64 *state, const u64 *groups,
                     int fnet, int fvalue, int freader, int fpin)
{
    int w = M.words;
    u64 forced[2 * MAXW];
    set_const(forced, fvalue, w);
    int fkind = freader < 0 ? -1 : (freader >> 28) & 0xf;
    int findex = freader < 0 ? -1 : freader & 0xffffff;
    int lanes = 64 * w;
    s->diff_n = 0;
    for (int m = 0; m < M.macros; m++) {
        s->macro_since[m] = -1;
        s->macro_rd_frame[m] = -1;
    }

    for (int f = 0; f < frames; f++) {
        const u64 *gn = nets + (long)f * M.nets * 2 * w;
        const u64 *gs = state + (long)f * M.flops * 2 * w;
        const u64 *gnext = state + (long)(f + 1) * M.flops * 2 * w;
        const u64 *gg = groups + (long)f * M.groups * 2 * w;
        s->mark++;
        s->heap_size = 0;
        s->touched_n = 0;
        s->icg_n = 0;

        /* seeds: the stem, the reader, and flops whose state differs */
        if (fkind < 0) {
            const u64 *g = gn + (long)fnet * 2 * w;
            if (differs(g, forced, w)) {
                s->stamp[fnet] = s->mark;
                memcpy(s->value + (long)fnet * 2 * w, forced, sizeof(u64) * 2 * w);
                schedule_readers(s, fnet);
            }
        } else if (fkind == RD_GATE) {
            s->gate_mark[findex] = s->mark;
            heap_push(s, findex);
        } else if (fkind == RD_FLOP) {
            s->flop_mark[findex] = s->mark;
            s->touched[s->touched_n++] = findex;
        } else if (fkind == RD_ICG) {
            s->icg_mark[findex] = s->mark;
            s->icg_list[s->icg_n++] = findex;
        }
        for (int d = 0; d < s->diff_n; d++) {
            int i = s->diff_list[d];
            int qn = M.flop_qn[i];
            const u64 *fq = s->fstate + (long)d * 2 * w;
            if (s->flop_mark[i] != s->mark) {
                s->flop_mark[i] = s->mark;
                s->touched[s->touched_n++] = i;
            }
            if (qn < 0 || (fkind < 0 && qn == fnet))
                continue;
            u64 *v = s->value + (long)qn * 2 * w;
            memcpy(v, fq + w, sizeof(u64) * w);
            memcpy(v + w, fq, sizeof(u64) * w);
            if (differs(v, gn + (long)qn * 2 * w, w)) {
                s->stamp[qn] = s->mark;
                schedule_readers(s, qn);
            }
        }

        for (int m = 0; m < M.macros; m++) {
            if (s->macro_rd_frame[m] != f)
                continue;
            const int *pins = macro_pins(m);
            int W = M.macro_wbits[m];
            const int *out = pins + 2 + 2 * M.macro_abits[m] + 2 * W;
            const u64 *good_now = rd_planes(good_rd, f, m, w);
            for (int b = 0; b < W; b++) {
                const u64 *fv = s->frd + ((long)m * WORDBITS + b) * 2 * w;
                if (out[b] < 0 || !differs(fv, good_now + (long)b * 2 * w, w))
                    continue;
                if (fkind < 0 && out[b] == fnet)
                    continue;
                s->stamp[out[b]] = s->mark;
                memcpy(s->value + (long)out[b] * 2 * w, fv, sizeof(u64) * 2 * w);
                schedule_readers(s, out[b]);
            }
        }

        /* events in topological order */
        const u64 *in1[STACK], *in0[STACK];
        while (s->heap_size > 0) {
            int g = heap_pop(s);
            int n = M.gate_nin[g];
            for (int k = 0; k < n; k++) {
                const u64 *v;
                if (fkind == RD_GATE && findex == g && fpin == k)
                    v = forced;
                else
                    v = net_value(s, gn, M.gate_in[M.gate_in0[g] + k], w);
                in1[k] = v;
                in0[k] = v + w;
            }
            for (int k = 0; k < M.gate_nout[g]; k++) {
                int o = M.gate_out[M.gate_out0[g] + k];
                if (fkind < 0 && o == fnet)
                    continue;
                u64 out[2 * MAXW];
                eval_output(g, k, in1, in0, out, out + w, w);
                const u64 *good = gn + (long)o * 2 * w;
                if (differs(out, good, w)) {
                    s->stamp[o] = s->mark;
                    memcpy(s->value + (long)o * 2 * w, out, sizeof(u64) * 2 * w);
                    schedule_readers(s, o);
                }
            }
        }

        /* clock gates whose enable may change: their groups' flops */
        int group_changed_mark = s->mark;
        (void)group_changed_mark;
        /* the group marks live in the scratch, whose mark counts from 0
         * in every call, so that no mark of an earlier call matches */
        u64 *genable = s->genable;
        int *gmark = s->gmark;
        for (int a = 0; a < s->icg_n; a++) {
            int i = s->icg_list[a];
            for (int k = M.icg_group0[i]; k < M.icg_group0[i + 1]; k++) {
                int c = M.icg_group[k];
                if (gmark[c] == s->mark)
                    continue;
                u64 *e = genable + (long)c * 2 * w;
                for (int j = 0; j < w; j++) {
                    e[j] = ~0ULL;
                    e[w + j] = 0;
                }
                for (int m = M.group_icg0[c]; m < M.group_icg0[c + 1]; m++) {
                    int ic = M.group_icg[m];
                    const u64 *ea = (fkind == RD_ICG && findex == ic && fpin == ICG_ENA)
                                        ? forced : net_value(s, gn, M.icg_ena[ic], w);
                    const u64 *eb = (fkind == RD_ICG && findex == ic && fpin == ICG_SE)
                                        ? forced : net_value(s, gn, M.icg_se[ic], w);
                    for (int j = 0; j < w; j++) {
                        e[j] &= ea[j] | eb[j];
                        e[w + j] |= ea[w + j] & eb[w + j];
                    }
                }
                if (differs(e, gg + (long)c * 2 * w, w)) {
                    gmark[c] = s->mark;
                    for (int m = M.group_flop0[c]; m < M.group_flop0[c + 1]; m++) {
                        int fl = M.group_flop[m];
                        if (s->flop_mark[fl] != s->mark) {
                            s->flop_mark[fl] = s->mark;
                            s->touched[s->touched_n++] = fl;
                        }
                    }
                } else {
                    gmark[c] = -s->mark;
                }
            }
        }

        /* macros whose inputs, clocks or own state differ */
        if (f < frames - 1) {
            const u64 *pins[2 + 4 * WORDBITS];
            for (int m = 0; m < M.macros; m++) {
                int rg = M.macro_rgroup[m], wg = M.macro_wgroup[m];
                int changed = s->macro_mark[m] == s->mark || s->macro_since[m] >= 0 || s->macro_rd_frame[m] == f ||
                              (rg >= 0 && gmark[rg] == s->mark) || (wg >= 0 && gmark[wg] == s->mark);
                if (!changed)
                    continue;
                Record *history = s->frecord + (long)m * MAXF * lanes;
                if (s->macro_since[m] < 0) {
                    memcpy(history, good_record + (long)m * MAXF * lanes, sizeof(Record) * (size_t)f * lanes);
                    s->macro_since[m] = f;
                }
                const int *net = macro_pins(m);
                int count = macro_pin_count(m);
                for (int k = 0; k < count; k++)
                    pins[k] = net[k] < 0 ? one_plane : net_value(s, gn, net[k], w);
                const u64 *rclock = rg >= 0 && gmark[rg] == s->mark ? genable + (long)rg * 2 * w : group_plane(gg, rg, w);
                const u64 *wclock = wg >= 0 && gmark[wg] == s->mark ? genable + (long)wg * 2 * w : group_plane(gg, wg, w);
                const u64 *prev = s->macro_rd_frame[m] == f ? s->frd + (long)m * WORDBITS * 2 * w
                                                            : rd_planes(good_rd, f, m, w);
                macro_step(m, f, pins, rclock, wclock, history, history + (long)f * lanes, prev, s->rd_temp, w);
                int W = M.macro_wbits[m];
                if (differs(s->rd_temp, rd_planes(good_rd, f + 1, m, w), W * w)) {
                    memcpy(s->frd + (long)m * WORDBITS * 2 * w, s->rd_temp, sizeof(u64) * 2 * w * W);
                    s->macro_rd_frame[m] = f + 1;
                } else {
                    s->macro_rd_frame[m] = -1;
                }
            }
        }

        /* index of the faulty state of each flop that differed */
        for (int d = 0; d < s->diff_n; d++) {
            s->flop_diff_mark[s->diff_list[d]] = s->mark;
            s->flop_diff_index[s->diff_list[d]] = d;
        }

        /* faulty next states of the touched flops */
        s->diff_next_n = 0;
        int detected = -1;
        for (int t = 0; t < s->touched_n; t++) {
            int i = s->touched[t];
            const u64 *q = s->flop_diff_mark[i] == s->mark
                               ? s->fstate + (long)s->flop_diff_index[i] * 2 * w
                               : gs + (long)i * 2 * w;
            u64 out[2 * MAXW];
            int c = M.flop_group[i];
            if (c < 0) {
                memcpy(out, q, sizeof(u64) * 2 * w);
            } else {
                const u64 *d = (fkind == RD_FLOP && findex == i && fpin == PIN_D)
                                   ? forced : net_value(s, gn, M.flop_d[i], w);
                const u64 *si = (fkind == RD_FLOP && findex == i && fpin == PIN_SI)
                                    ? forced : net_value(s, gn, M.flop_si[i], w);
                const u64 *se = (fkind == RD_FLOP && findex == i && fpin == PIN_SE)
                                    ? forced : net_value(s, gn, M.flop_se[i], w);
                const u64 *en = gmark[c] == s->mark ? genable + (long)c * 2 * w : gg + (long)c * 2 * w;
                next_state(d, si, se, q, en, out, w);
            }
            const u64 *good = gnext + (long)i * 2 * w;
            if (!differs(out, good, w))
                continue;
            if (f == frames - 1) {
                if (!M.flop_observed[i])
                    continue;
                for (int j = 0; j < w; j++) {
                    u64 hit = (good[j] & out[w + j]) | (good[w + j] & out[j]);
                    if (hit) {
                        int lane = j * 64 + __builtin_ctzll(hit);
                        if (detected < 0 || lane < detected)
                            detected = lane;
                        break;
                    }
                }
            } else {
                memcpy(s->fstate_next + (long)s->diff_next_n * 2 * w, out, sizeof(u64) * 2 * w);
                s->diff_next[s->diff_next_n++] = i;
            }
        }
        if (f == frames - 1)
            return detected;

        /* the next frame's differing states */
        u64 *tv = s->fstate;
        s->fstate = s->fstate_next;
        s->fstate_next = tv;
        int *tl = s->diff_list;
        s->diff_list = s->diff_next;
        s->diff_next = tl;
        s->diff_n = s->diff_next_n;
    }
    return -1;
}

/* Simulates each fault of the list; result[k] is the first detecting lane
 * or -1. Faults marked done (result >= 0 on entry) are skipped. */
void fsim_faults(int frames, const u64 *nets, const u64 *state, const u64 *groups, int count,
                 const int *fnet, const int *fvalue, const int *freader, const int *fpin, int *result,
                 int threads)
{
#pragma omp parallel num_threads(threads)
    {
        Scratch *s = scratch_new();
#pragma omp for schedule(dynamic, 64)
        for (int k = 0; k < count; k++) {
            if (result[k] >= 0)
                continue;
            result[k] = fault_one(s, frames, nets, state, groups, fnet[k], fvalue[k], freader[k], fpin[k]);
        }
        scratch_free(s);
    }
}

/* ======================================================================
 * Chain test with one fault a lane
 * ====================================================================== */

static inline void force_lanes(u64 *v, int w, int lane, int value)
{
    int j = lane / 64;
    u64 bit = 1ULL << (lane % 64);
    (void)w;
    if (value) {
        v[j] |= bit;
        v[w + j] &= ~bit;
    } else {
        v[j] &= ~bit;
        v[w + j] |= bit;
    }
}

typedef struct {
    int lane, value, pin, next;
} Force;

/* Shifts frames with the listed nets (scan_en, scan_in) given per frame,
 * from an all-X state, with fault k in lane k % lanes of its group. The
 * out nets (scan_out) are compared with expected codes (1 is 1, 2 is 0,
 * 0 not compared); result[k] is frame * nout + out of the first known
 * mismatch, or -1. */
static inline void broadcast(u64 *v, const u64 *one_lane, int w)
{
    for (int j = 0; j < w; j++) {
        v[j] = (one_lane[0] & 1) ? ~0ULL : 0;
        v[w + j] = (one_lane[1] & 1) ? ~0ULL : 0;
    }
}

/* The start state and the macros' read data may be given (lane 0 of a
 * one-word set, [flop][2] and [macro][bit][2]), as after a pattern's
 * capture; the shift holds the read data, since no macro is accessed. */
void fsim_shift_faults(int frames, int nports, const int *port_net, const int *port_value, int count,
                       const int *fnet, const int *fvalue, const int *freader, const int *fpin, int nout,
                       const int *out_net, const unsigned char *expected, int *result, int threads, int words,
                       const u64 *start_state, const u64 *start_rd)
{
    int w = words < 1 ? 1 : words > MAXW ? MAXW : words;
    int lanes = 64 * w;
    int groups_of_faults = (count + lanes - 1) / lanes;
#pragma omp parallel num_threads(threads)
    {
        u64 *nets = calloc((size_t)M.nets * 2 * w, sizeof(u64));
        u64 *state = calloc((size_t)M.flops * 2 * w, sizeof(u64));
        u64 *next = calloc((size_t)M.flops * 2 * w, sizeof(u64));
        u64 *genable = calloc((size_t)(M.groups + 1) * 2 * w, sizeof(u64));
        int *stem_first = malloc(sizeof(int) * M.nets);
        int *gate_first = malloc(sizeof(int) * (M.gates + 1));
        int *flop_first = malloc(sizeof(int) * (M.flops + 1));
        int *icg_first = malloc(sizeof(int) * (M.icgs + 1));
        Force *forces = malloc(sizeof(Force) * lanes);
        u64 *held_rd = NULL;
        if (start_rd) {
            held_rd = calloc((size_t)(M.macros + 1) * WORDBITS * 2 * w, sizeof(u64));
            for (int m = 0; m < M.macros; m++)
                for (int b = 0; b < WORDBITS; b++)
                    broadcast(held_rd + ((long)m * WORDBITS + b) * 2 * w, start_rd + ((long)m * WORDBITS + b) * 2, w);
        }
        for (int n = 0; n < M.nets; n++)
            stem_first[n] = -1;
        for (int g = 0; g <= M.gates; g++)
            gate_first[g] = -1;
        for (int i = 0; i <= M.flops; i++)
            flop_first[i] = -1;
        for (int i = 0; i <= M.icgs; i++)
            icg_first[i] = -1;
#pragma omp for schedule(dynamic, 1)
        for (int group = 0; group < groups_of_faults; group++) {
            int first = group * lanes;
            int last = first + lanes < count ? first + lanes : count;
            /* faults of the group by site */
            for (int k = first; k < last; k++) {
                Force *f = &forces[k - first];
                f->lane = k - first;
                f->value = fvalue[k];
                f->pin = fpin[k];
                result[k] = -1;
                if (freader[k] < 0) {
                    f->next = stem_first[fnet[k]];
                    stem_first[fnet[k]] = k - first;
                } else {
                    int kind = (freader[k] >> 28) & 0xf;
                    int index = freader[k] & 0xffffff;
                    int *head = kind == RD_GATE ? &gate_first[index] : kind == RD_FLOP ? &flop_first[index]
                                                                                      : &icg_first[index];
                    f->next = *head;
                    *head = k - first;
                }
            }
            memset(state, 0, sizeof(u64) * M.flops * 2 * w);
            if (start_state)
                for (int i = 0; i < M.flops; i++)
                    broadcast(state + (long)i * 2 * w, start_state + (long)i * 2, w);
            for (int frame = 0; frame < frames; frame++) {
                /* sources, the frame's port values and the state */
                for (int s = 0; s < M.sources; s++)
                    set_const(nets + (long)M.source_net[s] * 2 * w, M.source_value[s], w);
                for (int x = 0; x < M.xnets; x++)
                    set_const(nets + (long)M.xnet[x] * 2 * w, 2, w);
                for (int p = 0; p < nports; p++)
                    set_const(nets + (long)port_net[p] * 2 * w, port_value[(long)frame * nports + p], w);
                set_read_data(nets, held_rd, w);
                for (int i = 0; i < M.flops; i++) {
                    if (M.flop_qn[i] < 0)
                        continue;
                    u64 *qn = nets + (long)M.flop_qn[i] * 2 * w;
                    const u64 *q = state + (long)i * 2 * w;
                    memcpy(qn, q + w, sizeof(u64) * w);
                    memcpy(qn + w, q, sizeof(u64) * w);
                }
                for (int k = first; k < last; k++) {
                    if (freader[k] < 0)
                        force_lanes(nets + (long)fnet[k] * 2 * w, w, k - first, fvalue[k]);
                }
                /* gates */
                const u64 *in1[STACK], *in0[STACK];
                u64 tmp[STACK][2 * MAXW];
                for (int g = 0; g < M.gates; g++) {
                    int n = M.gate_nin[g];
                    for (int k = 0; k < n; k++) {
                        u64 *v = nets + (long)M.gate_in[M.gate_in0[g] + k] * 2 * w;
                        in1[k] = v;
                        in0[k] = v + w;
                    }
                    for (int f = gate_first[g]; f >= 0; f = forces[f].next) {
                        int k = forces[f].pin;
                        if (in1[k] != tmp[k]) {
                            memcpy(tmp[k], in1[k], sizeof(u64) * w);
                            memcpy(tmp[k] + w, in0[k], sizeof(u64) * w);
                            in1[k] = tmp[k];
                            in0[k] = tmp[k] + w;
                        }
                        force_lanes(tmp[k], w, forces[f].lane, forces[f].value);
                    }
                    for (int k = 0; k < M.gate_nout[g]; k++) {
                        int o = M.gate_out[M.gate_out0[g] + k];
                        u64 *v = nets + (long)o * 2 * w;
                        eval_output(g, k, in1, in0, v, v + w, w);
                        for (int f = stem_first[o]; f >= 0; f = forces[f].next)
                            force_lanes(v, w, forces[f].lane, forces[f].value);
                    }
                }
                /* compare the chain ends */
                for (int o = 0; o < nout; o++) {
                    unsigned char want = expected[(long)frame * nout + o];
                    if (!want)
                        continue;
                    const u64 *v = nets + (long)out_net[o] * 2 * w;
                    for (int j = 0; j < w; j++) {
                        u64 wrong = want == 1 ? v[w + j] : v[j];
                        while (wrong) {
                            int lane = j * 64 + __builtin_ctzll(wrong);
                            wrong &= wrong - 1;
                            if (first + lane < last && result[first + lane] < 0)
                                result[first + lane] = frame * nout + o;
                        }
                    }
                }
                /* enables with the clock gates' faults */
                for (int c = 0; c < M.groups; c++) {
                    u64 *e = genable + (long)c * 2 * w;
                    for (int j = 0; j < w; j++) {
                        e[j] = ~0ULL;
                        e[w + j] = 0;
                    }
                    for (int m = M.group_icg0[c]; m < M.group_icg0[c + 1]; m++) {
                        int ic = M.group_icg[m];
                        u64 a[2 * MAXW], b[2 * MAXW];
                        memcpy(a, nets + (long)M.icg_ena[ic] * 2 * w, sizeof(u64) * 2 * w);
                        memcpy(b, nets + (long)M.icg_se[ic] * 2 * w, sizeof(u64) * 2 * w);
                        for (int f = icg_first[ic]; f >= 0; f = forces[f].next)
                            force_lanes(forces[f].pin == ICG_ENA ? a : b, w, forces[f].lane, forces[f].value);
                        for (int j = 0; j < w; j++) {
                            e[j] &= a[j] | b[j];
                            e[w + j] |= a[w + j] & b[w + j];
                        }
                    }
                }
                /* next state with the flops' pin faults */
                for (int i = 0; i < M.flops; i++) {
                    const u64 *q = state + (long)i * 2 * w;
                    u64 *o = next + (long)i * 2 * w;
                    if (M.flop_group[i] < 0) {
                        memcpy(o, q, sizeof(u64) * 2 * w);
                        continue;
                    }
                    u64 d[2 * MAXW], si[2 * MAXW], se[2 * MAXW];
                    memcpy(d, nets + (long)M.flop_d[i] * 2 * w, sizeof(u64) * 2 * w);
                    memcpy(si, nets + (long)M.flop_si[i] * 2 * w, sizeof(u64) * 2 * w);
                    memcpy(se, nets + (long)M.flop_se[i] * 2 * w, sizeof(u64) * 2 * w);
                    for (int f = flop_first[i]; f >= 0; f = forces[f].next) {
                        u64 *v = forces[f].pin == PIN_D ? d : forces[f].pin == PIN_SI ? si : se;
                        force_lanes(v, w, forces[f].lane, forces[f].value);
                    }
                    next_state(d, si, se, q, genable + (long)M.flop_group[i] * 2 * w, o, w);
                }
                u64 *t = state;
                state = next;
                next = t;
            }
            /* clear the group's lists */
            for (int k = first; k < last; k++) {
                if (freader[k] < 0) {
                    stem_first[fnet[k]] = -1;
                } else {
                    int kind = (freader[k] >> 28) & 0xf;
                    int index = freader[k] & 0xffffff;
                    if (kind == RD_GATE)
                        gate_first[index] = -1;
                    else if (kind == RD_FLOP)
                        flop_first[index] = -1;
                    else
                        icg_first[index] = -1;
                }
            }
        }
        free(nets);
        free(state);
        free(next);
        free(genable);
        free(stem_first);
        free(gate_first);
        free(flop_first);
        free(icg_first);
        free(forces);
        free(held_rd);
    }
}

/* Read data of every macro after the last good frame, lane by lane:
 * [macro][bit][2][w] */
void fsim_read_data(u64 *out)
{
    int w = M.words;
    memcpy(out, rd_planes(good_rd, good_frames, 0, w), sizeof(u64) * (size_t)M.macros * WORDBITS * 2 * w);
}
